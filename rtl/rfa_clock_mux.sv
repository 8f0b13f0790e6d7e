// Scan clock mux

module rfa_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~scan_mode;

  // Select with one AND-OR cell so that the clock path stays a single kit cell
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_func),
    .A2(func_mode),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
