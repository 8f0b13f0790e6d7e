// Framer against a changed copy

module framer_los_miter
  import rfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_miss_limit,
  input  logic         cmp_valid,
  input  logic         hunt_valid,
  input  logic         hunt_match,
  input  logic [5:0]   hunt_offset,
  input  logic         hunt_zero_match,
  input  logic         hunt_data_valid,
  input  logic [511:0] hunt_data
);

  // Outputs of both framers, in port order
  logic         hunt_advance [2];
  logic         slip_valid [2];
  logic [5:0]   slip_offset [2];
  logic         row_valid [2];
  logic         row_sof [2];
  logic [511:0] row_data [2];
  logic         locked [2];
  logic         ev_lock_loss [2];
  logic         ev_faw_miss [2];

  rfa_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_miss_limit (cfg_miss_limit),
    .cmp_valid      (cmp_valid),
    .hunt_valid     (hunt_valid),
    .hunt_match     (hunt_match),
    .hunt_offset    (hunt_offset),
    .hunt_zero_match(hunt_zero_match),
    .hunt_data_valid(hunt_data_valid),
    .hunt_data      (hunt_data),
    .hunt_advance   (hunt_advance[0]),
    .slip_valid     (slip_valid[0]),
    .slip_offset    (slip_offset[0]),
    .row_valid      (row_valid[0]),
    .row_sof        (row_sof[0]),
    .row_data       (row_data[0]),
    .locked         (locked[0]),
    .ev_lock_loss   (ev_lock_loss[0]),
    .ev_faw_miss    (ev_faw_miss[0])
  );

  rfa_framer_copy u_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_miss_limit (cfg_miss_limit),
    .cmp_valid      (cmp_valid),
    .hunt_valid     (hunt_valid),
    .hunt_match     (hunt_match),
    .hunt_offset    (hunt_offset),
    .hunt_zero_match(hunt_zero_match),
    .hunt_data_valid(hunt_data_valid),
    .hunt_data      (hunt_data),
    .hunt_advance   (hunt_advance[1]),
    .slip_valid     (slip_valid[1]),
    .slip_offset    (slip_offset[1]),
    .row_valid      (row_valid[1]),
    .row_sof        (row_sof[1]),
    .row_data       (row_data[1]),
    .locked         (locked[1]),
    .ev_lock_loss   (ev_lock_loss[1]),
    .ev_faw_miss    (ev_faw_miss[1])
  );

  // Start both from an arbitrary state with the reset asserted
  logic out_of_reset = 1'b0;

  always_ff @(posedge clk) begin
    out_of_reset <= 1'b1;
  end

  always_comb begin
    if (!out_of_reset) assume (!rst_n);
  end

  // Compare every output after the first edge
  always_comb begin
    if (out_of_reset) begin
      assert (hunt_advance[0] == hunt_advance[1]);
      assert (slip_valid[0] == slip_valid[1]);
      assert (slip_offset[0] == slip_offset[1]);
      assert (row_valid[0] == row_valid[1]);
      assert (row_sof[0] == row_sof[1]);
      assert (row_data[0] == row_data[1]);
      assert (locked[0] == locked[1]);
      assert (ev_lock_loss[0] == ev_lock_loss[1]);
      assert (ev_faw_miss[0] == ev_faw_miss[1]);
    end
  end

  // Strengthen the induction with the inner state
  // Every register but the gap count must match, and the gap counts must match while locked.
  // Without this the step would have to span a whole frame or the 1024-cycle gap limit.
  always_comb begin
    if (out_of_reset) begin
      assert (u_framer.position == u_copy.position);
      assert (u_framer.started == u_copy.started);
      assert (u_framer.miss_count == u_copy.miss_count);
      assert (!u_framer.locked || u_framer.gap_count == u_copy.gap_count);
    end
  end

endmodule
