// Snowbell-RFA reference model

package rfa_model_pkg;

  import rfa_pkg::*;

  typedef logic [127:0] block_t;
  typedef logic [511:0] row_t;
  typedef logic [256:0] code_t;
  typedef logic [513:0] pair_t;

  localparam int INTERLEAVE_ROWS = 64;
  localparam int TOTAL_DELAY = (BRANCHES - 1) * INTERLEAVE_ROWS;
  localparam int FAW_BITS = 128;
  localparam int FAW_SYMBOLS = 16;

  // Terminate, idle and ordered-set types that end a packet
  localparam logic [7:0] END_TYPES [10] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff, 8'h1e, 8'h4b};
  localparam logic [7:0] TERMINATE_TYPES [8] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff};
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_IDLE = 8'h1e;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4b;

  // Mix 64 bits (splitmix64 finalizer)
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Hash a stream, an index and a lane
  function automatic longint unsigned hash3(longint unsigned seed, longint unsigned stream, longint index, int lane);
    longint unsigned key;
    key = mix64(longint'(index) ^ (longint'(lane) << 56));
    key = mix64(stream ^ key);
    return mix64(seed ^ key);
  endfunction

  // Pseudo-random source, identical in every simulator
  class rfa_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
    endfunction

    function longint unsigned next();
      state = state + 64'h9e37_79b9_7f4a_7c15;
      return mix64(state);
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function row_t row();
      row_t value;
      for (int i = 0; i < 8; i++) begin
        value[64*i +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // Original rows before the interleaver, one per row slot
  function automatic block_t original_block(longint unsigned seed, longint slot, int lane);
    return {hash3(seed, 64'd1, slot, 2 * lane + 1), hash3(seed, 64'd1, slot, 2 * lane)};
  endfunction

  function automatic row_t original_row(longint unsigned seed, longint slot);
    row_t value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[BLOCK_BITS*lane +: BLOCK_BITS] = original_block(seed, slot, lane);
    end
    return value;
  endfunction

  // Branch of lane l in row slot s
  function automatic int branch_of(longint slot, int lane);
    return 4 * int'(slot % 4) + lane;
  endfunction

  // Expected deinterleaved row k of an output that starts with frame f
  function automatic row_t expected_row(longint unsigned seed, longint frame, longint k);
    return original_row(seed, frame * FRAME_ROWS + k);
  endfunction

  // Convolutional delay lines, one per branch, written once per commutator round
  class rfa_delay_lines;
    block_t memory [BRANCHES][256];
    int depth [BRANCHES];
    int pointer [BRANCHES];

    // Set branch j to delay by (j or 15 - j) x 64 row slots
    function new(bit transmit);
      for (int j = 0; j < BRANCHES; j++) begin
        depth[j] = transmit ? 16 * j : 16 * (BRANCHES - 1 - j);
        pointer[j] = 0;
      end
    endfunction

    // Preload a transmit branch so that its output follows the closed form from slot 0
    function void preload(longint unsigned seed);
      for (int j = 0; j < BRANCHES; j++) begin
        for (int i = 0; i < depth[j]; i++) begin
          memory[j][i] = original_block(seed, 4 * i + j / 4 - INTERLEAVE_ROWS * j, j % 4);
        end
      end
    endfunction

    function row_t push(longint slot, row_t row_in);
      row_t row_out;
      int j;
      for (int lane = 0; lane < LANES; lane++) begin
        j = branch_of(slot, lane);
        if (depth[j] == 0) begin
          row_out[BLOCK_BITS*lane +: BLOCK_BITS] = row_in[BLOCK_BITS*lane +: BLOCK_BITS];
        end else begin
          row_out[BLOCK_BITS*lane +: BLOCK_BITS] = memory[j][pointer[j]];
          memory[j][pointer[j]] = row_in[BLOCK_BITS*lane +: BLOCK_BITS];
          pointer[j] = (pointer[j] + 1) % depth[j];
        end
      end
      return row_out;
    endfunction
  endclass

  // Check the interleaver against the closed form and the deinterleaver against the original rows
  function automatic int interleaver_self_test(longint unsigned seed, int slots);
    rfa_delay_lines transmit;
    rfa_delay_lines receive;
    row_t sent;
    row_t received;
    row_t closed;
    int faults;
    transmit = new(1'b1);
    receive = new(1'b0);
    transmit.preload(seed);
    faults = 0;
    for (int s = 0; s < slots; s++) begin
      sent = transmit.push(s, original_row(seed, s));
      for (int lane = 0; lane < LANES; lane++) begin
        closed[BLOCK_BITS*lane +: BLOCK_BITS] = original_block(seed, s - INTERLEAVE_ROWS * branch_of(s, lane), lane);
      end
      if (sent !== closed) faults++;
      received = receive.push(s, sent);
      if (s >= TOTAL_DELAY && received !== original_row(seed, s - TOTAL_DELAY)) faults++;
    end
    return faults;
  endfunction

  // Transmit stream of FAW words and interleaved rows, packed into line words around strip slots
  class rfa_line_source;
    longint unsigned seed;
    rfa_random random;
    rfa_delay_lines interleaver;
    longint row_slot;
    int frame;
    int word;
    row_t last_word;
    bit repeated;
    int junk_words;
    int default_faw_errors;
    int faw_errors [int];
    bit repeat_before [int];
    logic [1535:0] symbols;
    int symbol_count;
    longint symbols_in;
    longint symbols_out;
    longint faw_symbol [int];
    int faws_sent;

    // Start frame 0 after offset junk symbols and junk_word_count junk words
    function new(longint unsigned seed_value, int offset, int junk_word_count);
      row_t junk;
      seed = seed_value;
      random = new(seed_value ^ 64'h6c69_6e65);
      interleaver = new(1'b1);
      interleaver.preload(seed_value);
      frame = 0;
      word = 0;
      row_slot = 0;
      junk_words = junk_word_count;
      default_faw_errors = 0;
      repeated = 1'b0;
      symbols = '0;
      junk = random.row();
      for (int i = 0; i < offset; i++) begin
        symbols[8*i +: 8] = junk[8*i +: 8];
      end
      symbol_count = offset;
      symbols_in = offset;
      symbols_out = 0;
      faws_sent = 0;
      last_word = '0;
    endfunction

    function logic [127:0] faw_for(int frame_index);
      int errors;
      int order [128];
      int pick;
      int swap;
      rfa_random flips;
      logic [127:0] value;
      errors = faw_errors.exists(frame_index) ? faw_errors[frame_index] : default_faw_errors;
      value = FAW;
      if (errors >= FAW_BITS) return ~FAW;
      flips = new(seed ^ 64'h6661_7700 ^ longint'(frame_index));
      for (int i = 0; i < FAW_BITS; i++) order[i] = i;
      for (int i = 0; i < errors; i++) begin
        pick = i + flips.below(FAW_BITS - i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
        value[order[i]] = ~value[order[i]];
      end
      return value;
    endfunction

    // Next compacted word of the stream
    function row_t next_compacted(longint first_symbol);
      row_t value;
      if (junk_words > 0) begin
        junk_words--;
        return random.row();
      end
      if (word == 0 && repeat_before.exists(frame) && !repeated) begin
        repeated = 1'b1;
        return last_word;
      end
      if (word == 0) begin
        repeated = 1'b0;
        value = random.row();
        value[127:0] = faw_for(frame);
        faw_symbol[frame] = first_symbol;
      end else begin
        value = interleaver.push(row_slot, original_row(seed, row_slot));
        row_slot++;
      end
      word++;
      if (word == FRAME_WORDS) begin
        word = 0;
        frame++;
      end
      last_word = value;
      return value;
    endfunction

    // Put junk symbols into the stream after those already built
    function void insert_junk(int count);
      row_t junk;
      junk = random.row();
      for (int i = 0; i < count; i++) begin
        symbols[8*(symbol_count + i) +: 8] = junk[8*i +: 8];
      end
      symbol_count += count;
      symbols_in += count;
    endfunction

    // Kept symbols in order, lowest slot first, with junk in the stripped slots
    function row_t line_word(logic [63:0] strip);
      row_t value;
      row_t junk;
      int kept;
      int k;
      kept = SLOTS - $countones(strip);
      while (symbol_count < kept) begin
        symbols = symbols | ({1024'b0, next_compacted(symbols_in)} << (8 * symbol_count));
        symbol_count += SLOTS;
        symbols_in += SLOTS;
      end
      junk = random.row();
      k = 0;
      for (int i = 0; i < SLOTS; i++) begin
        if (strip[i]) begin
          value[8*i +: 8] = junk[8*i +: 8];
        end else begin
          value[8*i +: 8] = symbols[8*k +: 8];
          k++;
        end
      end
      symbols = symbols >> (8 * kept);
      symbol_count -= kept;
      symbols_out += kept;
      while (faw_symbol.exists(faws_sent) && faw_symbol[faws_sent] + FAW_SYMBOLS <= symbols_out) begin
        faws_sent++;
      end
      return value;
    endfunction
  endclass

  // Transcode four 64b/66b blocks into one 257b block
  function automatic code_t transcode(logic [3:0] is_data, logic [3:0][7:0] types, logic [3:0][63:0] payloads);
    code_t value;
    int position;
    bit first;
    value = '0;
    if (is_data == 4'hf) begin
      return {payloads[3], payloads[2], payloads[1], payloads[0], 1'b1};
    end
    value[4:1] = is_data;
    position = 9;
    first = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (is_data[i]) begin
        value[position +: 64] = payloads[i];
        position += 64;
      end else if (first) begin
        value[8:5] = types[i][3:0];
        value[position +: 56] = payloads[i][55:0];
        position += 56;
        first = 1'b0;
      end else begin
        value[position +: 8] = types[i];
        value[position + 8 +: 56] = payloads[i][55:0];
        position += 64;
      end
    end
    return value;
  endfunction

  code_t idle_cache;
  bit idle_cached = 1'b0;

  function automatic code_t idle_block();
    if (!idle_cached) begin
      idle_cache = transcode(4'h0, {4{TYPE_IDLE}}, '0);
      idle_cached = 1'b1;
    end
    return idle_cache;
  endfunction

  function automatic bit is_idle(code_t value);
    return value == idle_block();
  endfunction

  // Whether a block ends a packet
  function automatic bit ends_packet(code_t value);
    logic [7:0] kind;
    if (value == idle_block()) return 1'b1;
    if (value[0]) return 1'b0;
    if (value[4]) return 1'b0;
    if (value[3:1] == 3'b111) begin
      for (int i = 0; i < 10; i++) begin
        if (value[8:5] == END_TYPES[i][3:0]) return 1'b1;
      end
      return 1'b0;
    end
    kind = value[200:193];
    for (int i = 0; i < 10; i++) begin
      if (kind == END_TYPES[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Client traffic of packets and idle gaps
  class rfa_block_source;
    rfa_random random;
    bit in_packet;
    int packet_left;
    int gap_left;
    int max_packet;
    int max_gap;
    bit closing;

    function new(longint unsigned seed_value, int max_packet_blocks, int max_gap_blocks);
      random = new(seed_value ^ 64'h626c_6f63);
      in_packet = 1'b0;
      packet_left = 0;
      gap_left = 2;
      max_packet = max_packet_blocks;
      max_gap = max_gap_blocks;
      closing = 1'b0;
    endfunction

    function logic [63:0] payload();
      return random.next();
    endfunction

    function code_t data_block();
      return transcode(4'hf, '0, {payload(), payload(), payload(), payload()});
    endfunction

    function code_t start_block();
      return transcode(4'b1110, {8'h00, 8'h00, 8'h00, TYPE_START}, {payload(), payload(), payload(), payload()});
    endfunction

    // Terminate in sub-block position, idle control blocks after it
    function code_t terminate_block(int position);
      logic [3:0] is_data;
      logic [3:0][7:0] types;
      logic [3:0][63:0] payloads;
      for (int i = 0; i < 4; i++) begin
        is_data[i] = (i < position);
        types[i] = (i == position) ? TERMINATE_TYPES[random.below(8)] : TYPE_IDLE;
        payloads[i] = (i <= position) ? payload() : 64'h0;
      end
      return transcode(is_data, types, payloads);
    endfunction

    // Terminate, idle and a new start in one block, so the packet state stays open
    function code_t restart_block();
      return transcode(4'b1000, {8'h00, TYPE_START, TYPE_IDLE, TERMINATE_TYPES[random.below(8)]},
                       {payload(), payload(), 64'h0, payload()});
    endfunction

    function code_t ordered_set_block();
      return transcode(4'h0, {TYPE_ORDERED_SET, TYPE_IDLE, TYPE_IDLE, TYPE_ORDERED_SET},
                       {payload(), 64'h0, 64'h0, payload()});
    endfunction

    function code_t next();
      if (!in_packet) begin
        if (gap_left > 0 || closing) begin
          if (gap_left > 0) gap_left--;
          if (!closing && random.chance(4)) return ordered_set_block();
          return idle_block();
        end
        in_packet = 1'b1;
        packet_left = random.below(max_packet + 1);
        return start_block();
      end
      if (packet_left > 0) begin
        packet_left--;
        if (random.chance(3)) return restart_block();
        return data_block();
      end
      in_packet = 1'b0;
      gap_left = random.below(max_gap + 1);
      return terminate_block(random.below(4));
    endfunction
  endclass

  // Return frames of 1625 blocks in 816 info rows, with parity every fifth row and 167 bits of padding
  class rfa_return_source;
    rfa_block_source source;
    rfa_random random;
    int row;
    code_t frame_blocks [FRAME_BLOCKS];
    int block_index;
    int padding;
    logic [1023:0] bits;
    int bit_count;
    code_t started [$];
    int complete;
    longint frames;
    int faults;

    function new(longint unsigned seed_value, int max_packet_blocks, int max_gap_blocks);
      source = new(seed_value, max_packet_blocks, max_gap_blocks);
      random = new(seed_value ^ 64'h7265_7475);
      row = 0;
      complete = 0;
      frames = 0;
      faults = 0;
    endfunction

    function void next_row(output bit sof, output row_t data);
      sof = (row == 0);
      if (row == 0) begin
        for (int b = 0; b < FRAME_BLOCKS; b++) begin
          frame_blocks[b] = source.next();
          started.push_back(frame_blocks[b]);
        end
        block_index = 0;
        padding = 0;
        bits = '0;
        bit_count = 0;
        complete = 0;
      end
      if (row % PARITY_PERIOD == PARITY_PERIOD - 1) begin
        data = random.row();
      end else begin
        while (bit_count < ROW_BITS) begin
          if (block_index < FRAME_BLOCKS) begin
            bits = bits | ({767'b0, frame_blocks[block_index]} << bit_count);
            bit_count += CODE_BITS;
            block_index++;
          end else begin
            bits = bits | ({512'b0, random.row()} << bit_count);
            padding += ROW_BITS - bit_count;
            bit_count = ROW_BITS;
          end
        end
        data = bits[511:0];
        bits = bits >> ROW_BITS;
        bit_count -= ROW_BITS;
        complete = block_index - (bit_count > 0 ? 1 : 0);
      end
      row++;
      if (row == FRAME_ROWS) begin
        if (block_index != FRAME_BLOCKS || padding != 167 || bit_count != 0) faults++;
        row = 0;
        frames++;
      end
    endfunction

    // Cut the frame short and return the blocks that were not sent whole
    function void abort(ref code_t lost [$]);
      int info_rows;
      int complete;
      lost.delete();
      if (row == 0) return;
      info_rows = row - row / PARITY_PERIOD;
      complete = info_rows * ROW_BITS / CODE_BITS;
      if (complete > FRAME_BLOCKS) complete = FRAME_BLOCKS;
      for (int b = complete; b < FRAME_BLOCKS; b++) begin
        lost.push_back(frame_blocks[b]);
      end
      row = 0;
      frames++;
    endfunction
  endclass

  // Client stream check
  // Non-idle blocks must arrive in order and exactly once. Idle blocks may be deleted one at a time
  // and inserted in pairs, so they are only counted.
  class rfa_client_checker;
    typedef struct packed {
      logic [15:0] epoch;
      logic [63:0] order;
      code_t block;
    } entry_t;

    entry_t expected [$];
    int epoch;
    longint in_idle;
    longint out_idle;
    longint matched;
    longint dropped;
    longint pairs;
    longint added;
    longint stale_below;
    longint stale_blocks;
    bit last_ended;
    bit skip_allowed;
    bit lossy;
    bit resume_watch;
    longint resume_order;

    function new();
      epoch = 0;
      added = 0;
      stale_below = 0;
      stale_blocks = 0;
      in_idle = 0;
      out_idle = 0;
      matched = 0;
      dropped = 0;
      pairs = 0;
      last_ended = 1'b1;
      skip_allowed = 1'b0;
      lossy = 1'b0;
      resume_watch = 1'b0;
      resume_order = -1;
    endfunction

    // Note the order of the next block delivered, the first after a restart
    function void watch_resume();
      resume_watch = 1'b1;
      resume_order = -1;
    endfunction

    function void delivered(longint order);
      if (resume_watch) resume_order = order;
      resume_watch = 1'b0;
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    function void add(code_t value);
      entry_t entry;
      added++;
      if (is_idle(value)) begin
        in_idle++;
      end else begin
        entry.epoch = 16'(epoch);
        entry.order = 64'(added - 1);
        entry.block = value;
        expected.push_back(entry);
      end
    endfunction

    // Take back the tail of the last frame, which was never sent
    function string retract(code_t lost [$]);
      for (int i = lost.size() - 1; i >= 0; i--) begin
        if (is_idle(lost[i])) begin
          in_idle--;
        end else if (expected.size() > 0 && expected[expected.size() - 1].block == lost[i]) begin
          void'(expected.pop_back());
        end else begin
          return "retracted block is not at the end of the expected stream";
        end
      end
      return "";
    endfunction

    // Forget what the reader can no longer send (after a client reset while unlocked)
    function void close_epochs();
      dropped += expected.size();
      expected.delete();
    endfunction

    function string block(code_t value);
      if (is_idle(value)) begin
        out_idle++;
        last_ended = 1'b1;
        return "";
      end
      last_ended = ends_packet(value);
      if (expected.size() > 0 && value == expected[0].block) begin
        if (longint'(expected[0].order) < stale_below) return stale(0);
        delivered(expected[0].order);
        void'(expected.pop_front());
        matched++;
        return "";
      end
      // Resume at the first block of a later epoch after a restart
      for (int i = 1; i < expected.size(); i++) begin
        if (expected[i].epoch != expected[0].epoch) begin
          if (value == expected[i].block) begin
            if (longint'(expected[i].order) < stale_below) return stale(i);
            delivered(expected[i].order);
            dropped += i;
            for (int n = 0; n <= i; n++) void'(expected.pop_front());
            matched++;
            return "";
          end
          break;
        end
      end
      // Resume later in the stream after pairs dropped by a client reset or at a full FIFO
      if (skip_allowed || lossy) begin
        for (int i = 1; i < expected.size(); i++) begin
          if (value == expected[i].block) begin
            if (longint'(expected[i].order) < stale_below) return stale(i);
            delivered(expected[i].order);
            dropped += i;
            for (int n = 0; n <= i; n++) void'(expected.pop_front());
            matched++;
            skip_allowed = 1'b0;
            return "";
          end
        end
      end
      if (expected.size() == 0) begin
        return $sformatf("unexpected non-idle block %h, none expected", value);
      end
      return $sformatf("block %0d of the stream: got %h, expected %h", matched, value, expected[0].block);
    endfunction

    // Refuse a block that was sent before a reset cleared it from the FIFO
    function string stale(int index);
      string message;
      message = $sformatf("stale block %0d of the return stream, %0d blocks after the last one delivered (blocks before %0d were written before the reset)",
                          expected[index].order, index, stale_below);
      stale_blocks++;
      dropped += index + 1;
      for (int n = 0; n <= index; n++) void'(expected.pop_front());
      return message;
    endfunction

    function string pair(pair_t value);
      string message;
      pairs++;
      message = block(value[256:0]);
      if (message != "") return {"first block: ", message};
      message = block(value[513:257]);
      if (message != "") return {"second block: ", message};
      return "";
    endfunction
  endclass

  // Decoder output check, rows in order from row 0 of a frame
  class rfa_row_checker;
    longint unsigned seed;
    bit aligned;
    bit restart;
    longint frame;
    longint k;
    longint rows;
    int alignments;

    function new(longint unsigned seed_value);
      seed = seed_value;
      aligned = 1'b0;
      restart = 1'b0;
      rows = 0;
      alignments = 0;
    endfunction

    // Expect the output to restart with row 0 of a later frame
    function void expect_restart();
      restart = 1'b1;
    endfunction

    function string row(bit sof, row_t data, int last_frame);
      if (aligned && !restart) begin
        if (data !== expected_row(seed, frame, k)) begin
          return $sformatf("row %0d after frame %0d start: data differs", k, frame);
        end
        if (sof !== (k % FRAME_ROWS == 0)) begin
          return $sformatf("row %0d after frame %0d start: sof %0d", k, frame, sof);
        end
        k++;
        rows++;
        return "";
      end
      if (!sof) return "first row after a start has no sof";
      for (int f = last_frame; f >= 0; f--) begin
        if (data === expected_row(seed, f, 0)) begin
          if (aligned && f * FRAME_ROWS <= frame * FRAME_ROWS + k - 1) begin
            return $sformatf("restart at frame %0d does not move forward", f);
          end
          aligned = 1'b1;
          restart = 1'b0;
          frame = f;
          k = 1;
          rows++;
          alignments++;
          return "";
        end
      end
      return "first row after a start is row 0 of no frame sent";
    endfunction
  endclass

endpackage
