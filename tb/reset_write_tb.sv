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

  // cfg_rst_n pulse, in cfg_clk cycles
  localparam int CFG_PULSE = 8;

  // limits, in cfg_clk cycles
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int ACK_IDLE_LIMIT = 8;

  // The clk side leaves reset at the second or third rising edge after rst_n rises and then serves nothing for
  // 15 cycles. Up to the 17th edge no request can have been served again, so no cfg_ack may rise.
  localparam int HOLD_EDGES = 17;

  localparam realtime WATCHDOG = 2.0e6;

  // registers under test
  localparam int REGISTERS = 3;
  localparam logic [5:0] ADDRESS [REGISTERS] = '{6'h02, 6'h03, 6'h10};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'h0000_0010, 32'h0303_0201, 32'h0000_0004};
  localparam logic [31:0] WRITE_BASE [REGISTERS] = '{32'h0000_0040, 32'h5A3C_0040, 32'h0000_0040};
  localparam logic [31:0] CUT_BASE [REGISTERS] = '{32'h0000_0100, 32'h5A3C_0100, 32'h0000_0100};

  function automatic string register_name(int index);
    case (index)
      0: return "LAMBDA";
      1: return "RATE_SPLIT";
      default: return "GRAD_THRESHOLD_8";
    endcase
  endfunction

  // The power-up part starts with both resets released, so that nothing is reset before they fall.
  bit power_up = $test$plusargs("part=power_up");

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = power_up;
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
  logic         cfg_rst_n = power_up;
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

  // clk side held, from the fall of rst_n to the end of the hold-off
  realtime fall_time = 0.0;
  realtime release_time = 0.0;
  bit clk_held = 1'b1;
  int release_edges = 0;

  always @(negedge rst_n) begin
    fall_time = $realtime;
    clk_held = 1'b1;
    release_edges = 0;
  end

  always @(posedge rst_n) release_time = $realtime;

  // A clk edge at the same time as the rise of rst_n is not counted, whichever block runs first.
  always @(posedge clk) begin
    if (clk_held && release_time > fall_time && $realtime > release_time) begin
      release_edges++;
      if (release_edges == HOLD_EDGES) clk_held = 1'b0;
    end
  end

  // port monitor
  realtime ack_time = 0.0;
  int ack_idle = 0;
  int held_acks = 0;

  always @(posedge cfg_ack) begin
    realtime gap;
    string state;
    ack_time = $realtime;
    gap = ack_time - fall_time;
    if (armed && cfg_req !== 1'b1) fail("cfg_ack rose with cfg_req at 0");
    if (armed && clk_held) begin
      held_acks++;
      if (!rst_n) state = "with rst_n still low";
      else if (release_edges < 3) state = $sformatf("%0d clk edges after rst_n rose, in the clk reset", release_edges);
      else state = $sformatf("%0d clk edges after rst_n rose, in the hold-off", release_edges);
      fail($sformatf("cfg_ack rose %0.3f ns after rst_n fell, %s", gap, state));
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
  // With cut set, cfg_rst_n falls with cfg_req at the first falling edge after cfg_ack and stays low for
  // CFG_PULSE cycles.
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] value, output realtime acked, output bit done, input bit cut = 1'b0);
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

    if (cut) begin
      cfg_rst_n = 1'b0;
      repeat (CFG_PULSE) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end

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

  // rst_n falls a given number of quarter clk cycles after the rise of cfg_req and stays low for a given number
  // of clk cycles
  bit pulse_done = 1'b0;

  task automatic clk_pulse(int quarters, int pulse);
    wait (cfg_req === 1'b1);
    #(real'(quarters) * CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    #(real'(pulse) * CLK_PERIOD);
    rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  // A write is open when rst_n falls before its cfg_ack. It must then be in place after the reset, and
  // otherwise the reset clears it. A read returns the written value when the write was open or the read was
  // acknowledged before rst_n fell, and the reset value otherwise.
  function automatic logic [31:0] expected_value(int index, logic [31:0] written, realtime write_acked,
                                                 realtime read_acked);
    if (fall_time < write_acked || read_acked < fall_time) return written;
    return RESET_VALUE[index];
  endfunction

  function automatic string relation(realtime write_acked);
    if (write_acked == 0.0) return "no ack";
    return fall_time < write_acked ? "open  " : "acked ";
  endfunction

  function automatic string fall_to_ack(realtime write_acked);
    if (write_acked == 0.0) return "    none   ";
    return $sformatf("%8.3f ns", fall_time - write_acked);
  endfunction

  // sweep reach, positions with the write open and acknowledged when rst_n fell
  int passed = 0;
  int failed = 0;
  int open_positions = 0;
  int acked_positions = 0;

  function automatic void count_relation(realtime write_acked);
    if (write_acked == 0.0) return;
    if (fall_time < write_acked) open_positions++;
    else acked_positions++;
  endfunction

  function automatic void count_position();
    if (errors == 0) passed++;
    else failed++;
  endfunction

  // reads part: the first read starts as soon as the write's handshake is over, the second once the reset
  // pulse has ended
  task automatic position(int index, int quarters, int pulse);
    logic [31:0] written, first_value, second_value, expected;
    realtime write_acked, first_acked, second_acked;
    bit write_done, first_done, second_done;

    errors = 0;
    settle(index);
    written = WRITE_BASE[index] + 32'(quarters);
    first_done = 1'b0;
    second_done = 1'b0;
    first_acked = 0.0;
    second_acked = 0.0;
    pulse_done = 1'b0;

    fork
      clk_pulse(quarters, pulse);
      begin
        access(1'b1, ADDRESS[index], written, first_value, write_acked, write_done);
        if (write_done) access(1'b0, ADDRESS[index], 32'h0, first_value, first_acked, first_done);
        wait (pulse_done);
        repeat (32) @(posedge clk);
        if (write_done) access(1'b0, ADDRESS[index], 32'h0, second_value, second_acked, second_done);
      end
    join

    expected = expected_value(index, written, write_acked, first_acked);
    if (first_done && first_value !== expected)
      fail($sformatf("first read returned %h, expected %h (written %h)", first_value, expected, written));
    expected = expected_value(index, written, write_acked, second_acked);
    if (second_done && second_value !== expected)
      fail($sformatf("second read returned %h, expected %h (written %h)", second_value, expected, written));
    if (write_done && !(first_done && second_done)) fail("a read did not complete");

    count_relation(write_acked);
    count_position();
    $display("%-16s pulse %2d  offset %2d/4 clk %6.3f ns  fall-ack %s  %s  read %s then %s  %s",
             register_name(index), pulse, quarters, real'(quarters) * CLK_PERIOD / 4.0, fall_to_ack(write_acked),
             relation(write_acked), first_done ? $sformatf("%h", first_value) : "none    ",
             second_done ? $sformatf("%h", second_value) : "none    ", errors == 0 ? "PASS" : "FAIL");
  endtask

  // cfg_reset part: cfg_rst_n right after the write's cfg_ack, one read once both resets have ended
  task automatic cut_position(int index, int quarters, int pulse);
    logic [31:0] written, value, expected;
    realtime write_acked, read_acked;
    bit write_done, read_done;

    errors = 0;
    settle(index);
    written = CUT_BASE[index] + 32'(quarters);
    read_done = 1'b0;
    read_acked = 0.0;
    pulse_done = 1'b0;

    fork
      clk_pulse(quarters, pulse);
      begin
        access(1'b1, ADDRESS[index], written, value, write_acked, write_done, 1'b1);
        wait (pulse_done);
        repeat (32) @(posedge clk);
        if (write_done) access(1'b0, ADDRESS[index], 32'h0, value, read_acked, read_done);
      end
    join

    expected = expected_value(index, written, write_acked, read_acked);
    if (read_done && value !== expected)
      fail($sformatf("read after cfg_rst_n returned %h, expected %h (written %h)", value, expected, written));
    if (write_done && !read_done) fail("the read did not complete");

    count_relation(write_acked);
    count_position();
    $display("%-16s pulse %2d  offset %2d/4 clk %6.3f ns  fall-ack %s  %s  cfg_rst_n after ack, read %s  %s",
             register_name(index), pulse, quarters, real'(quarters) * CLK_PERIOD / 4.0, fall_to_ack(write_acked),
             relation(write_acked), read_done ? $sformatf("%h", value) : "none    ", errors == 0 ? "PASS" : "FAIL");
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

  // header with another CTU number
  function automatic tree_t numbered(tree_t value, int number);
    tree_t result = value;
    if (result.size() > 0) result[0][39:24] = 16'(number);
    return result;
  endfunction

  function automatic string show_tree(tree_t value);
    string text = "";
    foreach (value[beat]) text = {text, $sformatf(" %b%b:%h", value[beat][65], value[beat][64], value[beat][63:0])};
    return text;
  endfunction

  function automatic string tree_name(bit is_written, bit is_reset);
    return is_written ? "written" : is_reset ? "reset  " : "other  ";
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

    count_position();
    $display("%-16s reference, %s, %0d beats, root code %0d  %s", "DEPTH", written ? "written" : "reset  ",
             tree.size(), tree.size() > 1 ? int'(tree[1][2:0]) : -1, errors == 0 ? "PASS" : "FAIL");
  endtask

  // One position: rst_n falls a given number of quarter clk cycles after the rise of cfg_req of the DEPTH write,
  // and the first CTU is offered from the first falling edge of clk after the reset pulse. Its original 0 is
  // taken in the hold-off, before any write can be served again, so it must give the reset tree. A second CTU
  // follows once the write's handshake is over and must show the DEPTH that the read-backs expect.
  task automatic tree_position(int quarters, int pulse);
    logic [31:0] value;
    realtime write_acked, first_time;
    bit write_done, open, is_written, is_reset, second_written, second_reset;
    int rise_count, edges;
    tree_t first_tree;

    errors = 0;
    reset_both();
    rise_count = 0;
    pulse_done = 1'b0;

    fork
      begin
        clk_pulse(quarters, pulse);
        rise_count = clock_count;
      end
      access(1'b1, DEPTH_ADDRESS, NO_SPLIT, value, write_acked, write_done);
      begin
        wait (pulse_done);
        run_ctu(8'(quarters));
      end
    join
    first_tree = tree;
    first_time = original_time;

    // original 0 must be taken while the clk side still holds requests off
    edges = original_edge - rise_count;
    if (original_edge == 0) fail("original 0 was not taken");
    else if (edges > HOLDOFF)
      fail($sformatf("original 0 taken at clk edge %0d after rst_n rose, later than %0d", edges, HOLDOFF));

    open = write_acked > 0.0 && fall_time < write_acked;
    is_written = same_tree(first_tree, written_tree);
    is_reset = same_tree(first_tree, reset_tree);
    if (first_tree.size() != 0 && !is_written && !is_reset)
      fail({"first tree matches neither reference:", show_tree(first_tree)});
    if (open && write_acked < first_time && is_reset)
      fail("first tree shows the reset DEPTH, though cfg_ack rose before original 0 was taken");
    if (original_edge != 0 && edges <= HOLDOFF && is_written)
      fail($sformatf("first tree shows the written DEPTH, though original 0 was taken at clk edge %0d %s", edges,
                     "after rst_n rose, in the hold-off"));

    run_ctu(8'(quarters) ^ 8'h80);
    second_written = same_tree(tree, numbered(written_tree, 1));
    second_reset = same_tree(tree, numbered(reset_tree, 1));
    if (write_done && open && !second_written)
      fail({"second tree does not show the written DEPTH, though the write was open when rst_n fell:",
            show_tree(tree)});
    if (write_done && !open && !second_reset)
      fail({"second tree does not show the reset DEPTH, though cfg_ack rose before rst_n fell:", show_tree(tree)});

    count_relation(write_acked);
    count_position();
    $display("%-16s pulse %2d  offset %2d/4 clk %6.3f ns  fall-ack %s  %s  original 0 at edge %2d  tree %s then %s  %s",
             "DEPTH", pulse, quarters, real'(quarters) * CLK_PERIOD / 4.0, fall_to_ack(write_acked),
             relation(write_acked), edges, tree_name(is_written, is_reset), tree_name(second_written, second_reset),
             errors == 0 ? "PASS" : "FAIL");
  endtask

  // power-up part: a random start state, then both resets at their minimum lengths, falling at the given times
  // in ps, and a read of every read-write register
  // The pulses overlap in the first eight timings. In the next four rst_n ends before cfg_rst_n falls, and in the
  // last four cfg_rst_n ends before rst_n falls.
  localparam int TIMINGS = 16;
  localparam int CFG_FALL_PS [TIMINGS] = '{
    810, 3270, 1500, 500, 1000, 7900, 6000, 2000,
    11000, 15000, 20000, 60000,
    500, 500, 500, 500};
  localparam int RST_FALL_PS [TIMINGS] = '{
    3270, 810, 1500, 25000, 30000, 400, 2000, 5000,
    400, 400, 400, 400,
    33000, 36500, 45000, 80000};

  localparam int READ_WRITE = 16;
  localparam logic [5:0] READ_WRITE_ADDRESS [READ_WRITE] = '{
    6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h10, 6'h11, 6'h12, 6'h13, 6'h14};
  localparam logic [31:0] READ_WRITE_RESET [READ_WRITE] = '{
    32'h0000_0000, 32'h0000_0010, 32'h0303_0201, 32'h0000_0404, 32'h0000_0002, 32'h0020_1010,
    32'h0000_0010, 32'h0000_0010, 32'h0000_0010, 32'h0000_0010, 32'h0000_0010,
    32'h0000_0004, 32'h0000_0004, 32'h0000_0004, 32'h0000_0004, 32'h0000_0004};

  function automatic int start_argument();
    int value = 0;
    void'($value$plusargs("start=%d", value));
    return value;
  endfunction

  task automatic power_up_run(int start);
    int timing;
    realtime cfg_fall, rst_fall;
    logic [31:0] value;
    realtime acked;
    bit done;
    int wrong;

    errors = 0;
    wrong = 0;
    timing = start % TIMINGS;
    cfg_fall = real'(CFG_FALL_PS[timing]) * 0.001;
    rst_fall = real'(RST_FALL_PS[timing]) * 0.001;

    // The design's own checks are armed by the first rst they see and compare clock edge counts that no reset
    // clears, so a random start state can trip them at any time. They are kept off in this part.
    $assertoff;
    fork
      begin
        #(cfg_fall);
        cfg_rst_n = 1'b0;
        #(real'(CFG_PULSE) * CFG_PERIOD);
        cfg_rst_n = 1'b1;
      end
      begin
        #(rst_fall);
        rst_n = 1'b0;
        #(real'(PULSE) * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join
    armed = 1'b1;

    for (int index = 0; index < READ_WRITE; index++) begin
      access(1'b0, READ_WRITE_ADDRESS[index], 32'h0, value, acked, done);
      if (!done) break;
      if (value !== READ_WRITE_RESET[index]) begin
        wrong++;
        fail($sformatf("register %02h reads %h after both resets, reset value %h", READ_WRITE_ADDRESS[index],
                       value, READ_WRITE_RESET[index]));
      end
    end

    count_position();
    $display("power-up %0d  cfg_rst_n at %0.3f ns, rst_n at %0.3f ns  %0d of %0d registers wrong  %s", start,
             cfg_fall, rst_fall, wrong, READ_WRITE, errors == 0 ? "PASS" : "FAIL");
  endtask

  function automatic string part_argument();
    string value = "reads";
    void'($value$plusargs("part=%s", value));
    return value;
  endfunction

  string part = part_argument();

  // the sweep must reach writes both open and acknowledged when rst_n fell
  function automatic void sweep_reach(string name);
    bit reached = open_positions > 0 && acked_positions > 0;
    if (reached) passed++;
    else failed++;
    $display("%-16s %0d positions with the write open when rst_n fell, %0d with it acknowledged  %s", name,
             open_positions, acked_positions, reached ? "PASS" : "FAIL");
  endfunction

  initial begin
    $display("reset_write: %s, LANES %0d, clk %0.3f ns, cfg_clk %0.3f ns from %0d ps", part, LANES, CLK_PERIOD,
             CFG_PERIOD, cfg_phase_ps);
    if (part == "reads" || part == "cfg_reset") begin
      for (int index = 0; index < REGISTERS; index++) begin
        for (int quarters = 0; quarters < POSITIONS; quarters++)
          if (part == "reads") position(index, quarters, PULSE);
          else cut_position(index, quarters, PULSE);
        for (int quarters = 0; quarters < POSITIONS; quarters += LONG_STEP)
          if (part == "reads") position(index, quarters, LONG_PULSE);
          else cut_position(index, quarters, LONG_PULSE);
      end
      sweep_reach(part);
    end else if (part == "trees") begin
      reference(1'b0);
      reference(1'b1);
      for (int quarters = 0; quarters < TREE_END; quarters += quarters < COARSE_END ? COARSE_STEP : 1)
        tree_position(quarters, PULSE);
      for (int quarters = 0; quarters < TREE_END; quarters += LONG_STEP)
        tree_position(quarters, LONG_PULSE);
      sweep_reach("DEPTH");
    end else if (part == "power_up") begin
      power_up_run(start_argument());
    end else begin
      $fatal(1, "reset_write: unknown part %s", part);
    end

    $display("reset_write: %0d cfg_ack rises from the fall of rst_n to clk edge %0d after its rise", held_acks,
             HOLD_EDGES);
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
