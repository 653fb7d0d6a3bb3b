module reset_write_tb #(
  parameter int LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CFG_PERIOD = 4.0;
  localparam int POSITIONS = 97;

  // rst_n pulses, in clk cycles
  localparam int PULSE = 8;
  localparam int LONG_PULSE = 40;
  localparam int LONG_STEP = 2;

  // limits, in cfg_clk cycles
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int ACK_IDLE_LIMIT = 8;

  // The synchronizers let cfg_ack rise this long after rst_n falls, though the clk domain may already be in reset.
  localparam realtime ACK_ALLOWANCE = 3.0 * CLK_PERIOD + 4.0 * 4.1 + 1.0;

  // In a clk reset only an acknowledge sent before rst_n fell can raise cfg_ack, because the cfg_clk side sees
  // rst_n at the second edge after the fall. It must do so by that edge.
  localparam realtime RESET_ACK_LIMIT = 2.0 * CFG_PERIOD;

  // margin reported as near that limit
  localparam realtime RESET_ACK_NEAR = 0.5;

  localparam realtime WATCHDOG = 2.0e6;

  // registers under test
  localparam int REGISTERS = 3;
  localparam logic [5:0] ADDRESS [REGISTERS] = '{6'h02, 6'h03, 6'h10};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'h0000_0010, 32'h0303_0201, 32'h0000_0004};
  localparam logic [31:0] WRITE_BASE [REGISTERS] = '{32'h0000_0040, 32'h5A3C_0040, 32'h0000_0040};

  function automatic string register_name(int index);
    case (index)
      0: return "LAMBDA";
      1: return "RATE_SPLIT";
      default: return "GRAD_THRESHOLD_8";
    endcase
  endfunction

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         orig_valid = 1'b0;
  logic         orig_ready;
  logic [639:0] orig_data = '0;
  logic         orig_first = 1'b0;
  logic [7:0]   orig_ctu = '0;
  logic         pred_valid = 1'b0;
  logic         pred_ready;
  logic [639:0] pred_data = '0;
  logic         pred_first = 1'b0;
  logic         pred_last = 1'b0;
  logic [7:0]   pred_ctu = '0;
  logic         tree_valid;
  logic         tree_ready = 1'b1;
  logic [63:0]  tree_data;
  logic         tree_first;
  logic         tree_last;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  arno_sda #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .orig_valid (orig_valid),
    .orig_ready (orig_ready),
    .orig_data  (orig_data),
    .orig_first (orig_first),
    .orig_ctu   (orig_ctu),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .pred_first (pred_first),
    .pred_last  (pred_last),
    .pred_ctu   (pred_ctu),
    .tree_valid (tree_valid),
    .tree_ready (tree_ready),
    .tree_data  (tree_data),
    .tree_first (tree_first),
    .tree_last  (tree_last),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  function automatic int phase_argument();
    int value = 1371;
    void'($value$plusargs("cfg_phase_ps=%d", value));
    return value;
  endfunction

  int cfg_phase_ps = phase_argument();

  initial begin
    forever begin
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    #(real'(cfg_phase_ps) * 0.001);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // failures of the current position
  int errors = 0;
  bit armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("  error at %0.3f ns: %s", $realtime, message);
  endfunction

  // clk reset, from the fall of rst_n to the third rising clk edge after its rise
  realtime fall_time = 0.0;
  realtime release_time = 0.0;
  bit clk_in_reset = 1'b1;
  int release_edges = 0;

  always @(negedge rst_n) begin
    fall_time = $realtime;
    clk_in_reset = 1'b1;
    release_edges = 0;
  end

  always @(posedge rst_n) release_time = $realtime;

  // A clk edge at the same time as the rise of rst_n is not counted, whichever block runs first.
  always @(posedge clk) begin
    if (clk_in_reset && release_time > fall_time && $realtime > release_time) begin
      release_edges++;
      if (release_edges == 3) clk_in_reset = 1'b0;
    end
  end

  // port monitor
  realtime ack_time = 0.0;
  int ack_idle = 0;
  int reset_acks = 0;
  int near_acks = 0;
  realtime latest_reset_ack = 0.0;

  // The gap is compared in whole ps, so that the rounding of real times cannot fail an ack at the limit.
  always @(posedge cfg_ack) begin
    realtime gap;
    string state;
    ack_time = $realtime;
    gap = ack_time - fall_time;
    if (armed && cfg_req !== 1'b1) fail("cfg_ack rose with cfg_req at 0");
    if (armed && !rst_n && gap > ACK_ALLOWANCE)
      fail($sformatf("cfg_ack rose %0.3f ns after rst_n fell, with rst_n still low", gap));

    if (armed && clk_in_reset) begin
      reset_acks++;
      if (gap > latest_reset_ack) latest_reset_ack = gap;
      if (rst_n) state = "with the clk side still in reset";
      else state = "with rst_n still low";
      if (longint'(gap * 1000.0) > longint'(RESET_ACK_LIMIT * 1000.0))
        fail($sformatf("cfg_ack rose %0.3f ns after rst_n fell, %s, later than %0.3f ns", gap, state,
                       RESET_ACK_LIMIT));
      else if (gap >= RESET_ACK_LIMIT - RESET_ACK_NEAR)
        near_acks++;
    end
  end

  always @(negedge cfg_ack) begin
    if (armed && cfg_req === 1'b1 && cfg_rst_n) fail("cfg_ack fell while cfg_req was 1");
  end

  always @(negedge cfg_clk) begin
    if (armed && cfg_rst_n && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is unknown");
    if (armed && cfg_ack === 1'b1 && cfg_req === 1'b0) ack_idle++;
    else ack_idle = 0;
    if (ack_idle == ACK_IDLE_LIMIT + 1)
      fail($sformatf("cfg_ack still 1 %0d cfg_clk cycles after cfg_req fell", ACK_IDLE_LIMIT));
  end

  // four-phase register access, driven at the falling edge of cfg_clk
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] value, output realtime acked, output bit done);
    int waited;
    value = 'x;
    acked = 0.0;
    done = 1'b0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("%s of %02h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read", address,
                       HANDSHAKE_LIMIT));
        cfg_req = 1'b0;
        return;
      end
    end
    acked = ack_time;
    value = cfg_rdata;
    cfg_req = 1'b0;

    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("cfg_ack of %02h still 1 %0d cfg_clk cycles after cfg_req fell", address, HANDSHAKE_LIMIT));
        return;
      end
    end
    done = 1'b1;
  endtask

  // both resets
  task automatic reset_both();
    cfg_req = 1'b0;
    @(negedge cfg_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    #1.3;
    rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    armed = 1'b1;
  endtask

  // both resets, then the register written back to its reset value
  task automatic settle(int index);
    logic [31:0] value;
    realtime acked;
    bit done;
    reset_both();
    access(1'b1, ADDRESS[index], RESET_VALUE[index], value, acked, done);
    if (done) access(1'b0, ADDRESS[index], 32'h0, value, acked, done);
    if (done && value !== RESET_VALUE[index])
      fail($sformatf("%s reads %h after reset and write-back, expected %h", register_name(index), value,
                     RESET_VALUE[index]));
    repeat (3) @(posedge cfg_clk);
  endtask

  // One position: rst_n falls a given number of quarter clk cycles after the rise of cfg_req of a write, and
  // stays low for a given number of clk cycles. The first read starts as soon as the write's handshake is over,
  // the second once the reset pulse has ended.
  int passed = 0;
  int failed = 0;

  task automatic position(int index, int quarters, int pulse);
    logic [31:0] written, first_value, second_value;
    realtime write_acked, first_acked, second_acked, offset;
    bit write_done, first_done, second_done, pulse_done, open;
    string outcome;

    errors = 0;
    settle(index);
    written = WRITE_BASE[index] + 32'(quarters);
    offset = real'(quarters) * CLK_PERIOD / 4.0;
    pulse_done = 1'b0;
    first_done = 1'b0;
    second_done = 1'b0;
    first_acked = 0.0;
    second_acked = 0.0;

    fork
      begin
        wait (cfg_req === 1'b1);
        #(offset);
        rst_n = 1'b0;
        #(real'(pulse) * CLK_PERIOD);
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
      begin
        access(1'b1, ADDRESS[index], written, first_value, write_acked, write_done);
        if (write_done) access(1'b0, ADDRESS[index], 32'h0, first_value, first_acked, first_done);
        wait (pulse_done);
        repeat (32) @(posedge clk);
        if (write_done) access(1'b0, ADDRESS[index], 32'h0, second_value, second_acked, second_done);
      end
    join

    // A read must return the written value when rst_n fell before the write's cfg_ack, or when the read
    // was acknowledged before rst_n fell. Otherwise the reset value is allowed too.
    open = write_acked > 0.0 && fall_time < write_acked;
    if (first_done && first_value !== written
        && (open || first_acked < fall_time || first_value !== RESET_VALUE[index]))
      fail($sformatf("first read returned %h, written %h", first_value, written));
    if (second_done && second_value !== written && (open || second_value !== RESET_VALUE[index]))
      fail($sformatf("second read returned %h, written %h", second_value, written));
    if (write_done && !(first_done && second_done)) fail("a read did not complete");

    if (errors == 0) passed++;
    else failed++;
    outcome = write_acked == 0.0 ? "no ack" : open ? "open  " : "acked ";
    $display("%s pulse %2d  offset %2d/4 clk %6.3f ns  fall-ack %s  %s  read %s then %s  %s",
             $sformatf("%-16s", register_name(index)), pulse, quarters, offset,
             write_acked > 0.0 ? $sformatf("%8.3f ns", fall_time - write_acked) : "    none   ", outcome,
             first_done ? $sformatf("%h", first_value) : "none    ",
             second_done ? $sformatf("%h", second_value) : "none    ", errors == 0 ? "PASS" : "FAIL");
  endtask

  // tree part: DEPTH written so that no split is allowed, with a CTU offered from the first cycle after rst_n
  localparam logic [5:0] DEPTH_ADDRESS = 6'h06;
  localparam logic [31:0] NO_SPLIT = 32'h00FF_FFFF;
  localparam logic [63:0] LEAF_CODES = 64'h7FFF_FFFF_FFFF_FFF8;
  localparam int HOLDOFF = 15;
  localparam int TREE_LIMIT = 6000;

  // coarse where the write is served after the reset, every quarter from there on
  localparam int TREE_END = 85;
  localparam int COARSE_END = 40;
  localparam int COARSE_STEP = 4;

  typedef logic [65:0] beat_t;
  typedef beat_t tree_t [$];

  int clock_count = 0;
  realtime edge_time = 0.0;

  always @(posedge clk) begin
    clock_count++;
    edge_time = $realtime;
  end

  // CTU content
  // The originals are a checkerboard, so no square is flat. The top-left 64x64 picks candidate 1 and the rest
  // candidate 0, so the root is not uniform, and its leaf carries the penalty and loses to a split.
  function automatic logic [639:0] block(int offset);
    logic [639:0] value;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        value[10 * (8 * r + c) +: 10] = 10'(((r + c) % 2 == 1 ? 600 : 200) + offset);
    return value;
  endfunction

  function automatic int candidate_count(int index);
    return index < 64 ? 2 : 1;
  endfunction

  function automatic int candidate_offset(int index, int number);
    if (index >= 64) return 10;
    return number == 0 ? 40 : 20;
  endfunction

  logic [639:0] original = block(0);
  int deadline = 0;
  int original_edge = 0;
  realtime original_time = 0.0;
  tree_t tree;
  int low_acks = 0;
  int bound_positions = 0;

  // stream sources, driven at the falling edge of clk
  // A beat is taken at the next rising edge when ready is 1 at the falling edge, because ready only changes
  // right after a rising edge.
  task automatic send_originals(logic [7:0] tag);
    bit taken;
    original_edge = 0;
    for (int index = 0; index < 256; index++) begin
      orig_data = original;
      orig_first = index == 0;
      orig_ctu = tag;
      orig_valid = 1'b1;
      do begin
        taken = orig_ready === 1'b1;
        @(negedge clk);
      end while (!taken && clock_count < deadline);
      if (!taken) begin
        fail($sformatf("original %0d not taken", index));
        break;
      end
      if (index == 0) begin
        original_edge = clock_count;
        original_time = edge_time;
      end
    end
    orig_valid = 1'b0;
    orig_first = 1'b0;
  endtask

  task automatic send_candidates(logic [7:0] tag);
    bit taken = 1'b1;
    for (int index = 0; index < 256 && taken; index++)
      for (int number = 0; number < candidate_count(index) && taken; number++) begin
        pred_data = block(candidate_offset(index, number));
        pred_first = index == 0 && number == 0;
        pred_last = number == candidate_count(index) - 1;
        pred_ctu = tag;
        pred_valid = 1'b1;
        do begin
          taken = pred_ready === 1'b1;
          @(negedge clk);
        end while (!taken && clock_count < deadline);
        if (!taken) fail($sformatf("candidate %0d of original %0d not taken", number, index));
      end
    pred_valid = 1'b0;
    pred_first = 1'b0;
    pred_last = 1'b0;
  endtask

  // tree_ready stays 1, so every beat seen at a falling edge is taken at the next rising edge
  task automatic collect_tree();
    tree.delete();
    while (clock_count < deadline) begin
      @(negedge clk);
      if (tree_valid !== 1'b0 && tree_valid !== 1'b1) begin
        fail("tree_valid is unknown");
        return;
      end
      if (tree_valid) begin
        tree.push_back({tree_first, tree_last, tree_data});
        if (tree_last) return;
      end
    end
    fail($sformatf("no complete tree %0d clk cycles after the CTU was offered", TREE_LIMIT));
  endtask

  task automatic run_ctu(logic [7:0] tag);
    @(negedge clk);
    deadline = clock_count + TREE_LIMIT;
    fork
      send_originals(tag);
      send_candidates(tag);
      collect_tree();
    join
  endtask

  function automatic bit same_tree(tree_t left, tree_t right);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[beat])
      if (left[beat] !== right[beat]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string show_tree(tree_t value);
    string text = "";
    foreach (value[beat]) text = {text, $sformatf(" %b%b:%h", value[beat][65], value[beat][64], value[beat][63:0])};
    return text;
  endfunction

  // references
  tree_t written_tree;
  tree_t reset_tree;

  task automatic reference(bit written);
    logic [31:0] value;
    realtime acked;
    bit done;
    errors = 0;
    reset_both();
    if (written) begin
      access(1'b1, DEPTH_ADDRESS, NO_SPLIT, value, acked, done);
      repeat (4) @(posedge cfg_clk);
    end
    run_ctu(written ? 8'hF1 : 8'hF0);

    if (written) begin
      written_tree = tree;
      if (tree.size() != 2 || tree[0][65:64] !== 2'b10 || tree[0][63:24] !== '0 || tree[1] !== {2'b01, LEAF_CODES})
        fail({"written DEPTH does not give a header of CTU 0 and one leaf code:", show_tree(tree)});
    end else begin
      reset_tree = tree;
      if (tree.size() < 2 || tree[0][65:64] !== 2'b10 || tree[0][63:24] !== '0 || tree[1][2:0] === 3'd0)
        fail({"reset DEPTH does not give a header of CTU 0 and a split root:", show_tree(tree)});
    end

    if (errors == 0) passed++;
    else failed++;
    $display("%-16s reference, %s, %0d beats, root code %0d  %s", "DEPTH", written ? "written" : "reset  ",
             tree.size(), tree.size() > 1 ? int'(tree[1][2:0]) : -1, errors == 0 ? "PASS" : "FAIL");
  endtask

  // One position: rst_n falls a given number of quarter clk cycles after the rise of cfg_req of the DEPTH write
  // and stays low for a given number of clk cycles, and the CTU is offered from the first falling edge of clk
  // after the reset pulse. The written DEPTH must reach the tree when rst_n fell before cfg_ack and cfg_ack rose
  // before original 0 was taken. The configuration slot allows either tree otherwise.
  task automatic tree_position(int quarters, int pulse);
    logic [31:0] value;
    realtime write_acked, offset, rise_time;
    bit write_done, pulse_done, open, bound, is_written, is_reset;
    int rise_count, edges;
    string relation;

    errors = 0;
    reset_both();
    offset = real'(quarters) * CLK_PERIOD / 4.0;
    pulse_done = 1'b0;
    rise_count = 0;

    fork
      begin
        wait (cfg_req === 1'b1);
        #(offset);
        rst_n = 1'b0;
        #(real'(pulse) * CLK_PERIOD);
        rst_n = 1'b1;
        rise_time = $realtime;
        rise_count = clock_count;
        pulse_done = 1'b1;
      end
      access(1'b1, DEPTH_ADDRESS, NO_SPLIT, value, write_acked, write_done);
      begin
        wait (pulse_done);
        run_ctu(8'(quarters));
      end
    join

    // original 0 must be taken while the clk side still holds requests off
    edges = original_edge - rise_count;
    if (original_edge == 0) fail("original 0 was not taken");
    else if (edges > HOLDOFF)
      fail($sformatf("original 0 taken at clk edge %0d after rst_n rose, later than %0d", edges, HOLDOFF));

    open = write_acked > 0.0 && fall_time < write_acked;
    bound = open && original_edge != 0 && write_acked < original_time;
    is_written = same_tree(tree, written_tree);
    is_reset = same_tree(tree, reset_tree);
    if (tree.size() != 0 && !is_written && !is_reset)
      fail({"tree matches neither reference:", show_tree(tree)});
    if (bound && is_reset) fail("tree shows the reset DEPTH, though cfg_ack rose before original 0 was taken");
    if (open && write_acked < rise_time) low_acks++;
    if (bound) bound_positions++;

    if (errors == 0) passed++;
    else failed++;
    relation = write_acked == 0.0 ? "no ack            " : !open ? "acked             " :
               bound ? "open, ack first   " : "open, orig 0 first";
    $display("%-16s pulse %2d  offset %2d/4 clk %6.3f ns  fall-ack %s  %s  original 0 at edge %2d  tree %s  %s",
             "DEPTH", pulse, quarters, offset,
             write_acked > 0.0 ? $sformatf("%8.3f ns", fall_time - write_acked) : "    none   ", relation, edges,
             is_written ? "written" : is_reset ? "reset  " : "other  ", errors == 0 ? "PASS" : "FAIL");
  endtask

  function automatic string part_argument();
    string value = "reads";
    void'($value$plusargs("part=%s", value));
    return value;
  endfunction

  string part = part_argument();

  initial begin
    $display("reset_write: %s, LANES %0d, clk %0.3f ns, cfg_clk %0.3f ns from %0d ps", part, LANES, CLK_PERIOD,
             CFG_PERIOD, cfg_phase_ps);
    if (part == "reads") begin
      for (int index = 0; index < REGISTERS; index++) begin
        for (int quarters = 0; quarters < POSITIONS; quarters++)
          position(index, quarters, PULSE);
        for (int quarters = 0; quarters < POSITIONS; quarters += LONG_STEP)
          position(index, quarters, LONG_PULSE);
      end
    end else if (part == "trees") begin
      reference(1'b0);
      reference(1'b1);
      for (int quarters = 0; quarters < TREE_END; quarters += quarters < COARSE_END ? COARSE_STEP : 1)
        tree_position(quarters, PULSE);
      for (int quarters = 0; quarters < TREE_END; quarters += LONG_STEP)
        tree_position(quarters, LONG_PULSE);

      // the sweep must reach the positions that the write-back is for
      if (low_acks > 0 && bound_positions > 0) passed++;
      else failed++;
      $display("%-16s %0d positions with cfg_ack while rst_n was low, %0d with cfg_ack before original 0  %s",
               "DEPTH", low_acks, bound_positions, low_acks > 0 && bound_positions > 0 ? "PASS" : "FAIL");
    end else begin
      $fatal(1, "reset_write: unknown part %s", part);
    end

    // the limit on cfg_ack in the clk reset must have been met at least once
    if (reset_acks > 0) passed++;
    else failed++;
    $display("reset_write: %0d cfg_ack rises in a clk reset, latest %0.3f ns after rst_n fell, %0d within %0.3f ns %s",
             reset_acks, latest_reset_ack, near_acks, RESET_ACK_NEAR,
             $sformatf("of the %0.3f ns limit  %s", RESET_ACK_LIMIT, reset_acks > 0 ? "PASS" : "FAIL"));
    $display("reset_write: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_write: %0d positions failed", failed);
    $finish;
  end

  // a hung handshake or reset must not end the run quietly
  initial begin
    #(WATCHDOG);
    $display("reset_write: run stopped at %0.0f ns, %0d positions done", $realtime, passed + failed);
    $fatal(1, "reset_write: watchdog");
  end

endmodule
