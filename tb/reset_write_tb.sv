module reset_write_tb #(
  parameter int LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CFG_PERIOD = 4.0;
  localparam int POSITIONS = 97;

  // limits, in cfg_clk cycles
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int ACK_IDLE_LIMIT = 8;

  // The synchronizers let cfg_ack rise this long after rst_n falls, though the clk domain may already be in reset.
  localparam realtime ACK_ALLOWANCE = 3.0 * CLK_PERIOD + 4.0 * 4.1 + 1.0;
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

  // port monitor
  realtime fall_time = 0.0;
  realtime ack_time = 0.0;
  int ack_idle = 0;

  always @(posedge cfg_ack) begin
    ack_time = $realtime;
    if (armed && cfg_req !== 1'b1) fail("cfg_ack rose with cfg_req at 0");
    if (armed && !rst_n && ack_time - fall_time > ACK_ALLOWANCE)
      fail($sformatf("cfg_ack rose %0.3f ns after rst_n fell, with rst_n still low", ack_time - fall_time));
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

  // both resets, then the register written back to its reset value
  task automatic settle(int index);
    logic [31:0] value;
    realtime acked;
    bit done;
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

    access(1'b1, ADDRESS[index], RESET_VALUE[index], value, acked, done);
    if (done) access(1'b0, ADDRESS[index], 32'h0, value, acked, done);
    if (done && value !== RESET_VALUE[index])
      fail($sformatf("%s reads %h after reset and write-back, expected %h", register_name(index), value,
                     RESET_VALUE[index]));
    repeat (3) @(posedge cfg_clk);
  endtask

  // One position: rst_n falls a given number of quarter clk cycles after the rise of cfg_req of a write.
  // The first read starts as soon as the write's handshake is over, the second once the reset pulse has ended.
  int passed = 0;
  int failed = 0;

  task automatic position(int index, int quarters);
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
        fall_time = $realtime;
        #(8.0 * CLK_PERIOD);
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
    $display("%s offset %2d/4 clk %6.3f ns  fall-ack %s  %s  read %s then %s  %s",
             $sformatf("%-16s", register_name(index)), quarters, offset, write_acked > 0.0 ? $sformatf("%8.3f ns", fall_time - write_acked) : "    none   ",
             outcome, first_done ? $sformatf("%h", first_value) : "none    ",
             second_done ? $sformatf("%h", second_value) : "none    ", errors == 0 ? "PASS" : "FAIL");
  endtask

  initial begin
    $display("reset_write: LANES %0d, clk %0.3f ns, cfg_clk %0.3f ns from %0d ps", LANES, CLK_PERIOD, CFG_PERIOD,
             cfg_phase_ps);
    for (int index = 0; index < REGISTERS; index++)
      for (int quarters = 0; quarters < POSITIONS; quarters++)
        position(index, quarters);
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
