module register_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic        ctu_start,
  input  logic [15:0] ctu_start_number,
  input  logic        stream_error,
  input  logic        tree_done,

  output sda_pkg::config_t live_config
);

  localparam logic [5:0] ADDRESS_ID           = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL      = 6'h01;
  localparam logic [5:0] ADDRESS_LAMBDA       = 6'h02;
  localparam logic [5:0] ADDRESS_RATE_SPLIT   = 6'h03;
  localparam logic [5:0] ADDRESS_RATE_TERNARY = 6'h04;
  localparam logic [5:0] ADDRESS_PENALTY      = 6'h05;
  localparam logic [5:0] ADDRESS_DEPTH        = 6'h06;
  localparam logic [5:0] ADDRESS_VAR          = 6'h08;
  localparam logic [5:0] ADDRESS_GRAD         = 6'h10;
  localparam logic [5:0] ADDRESS_STATUS       = 6'h18;
  localparam logic [5:0] ADDRESS_COUNT        = 6'h19;

  localparam logic [31:0] ID_VALUE = 32'h5344_4130;

  logic        request_sync;
  logic [3:0]  holdoff;
  logic        access;
  logic        write;
  logic        read_clk;
  logic [31:0] read_value;

  logic        early_term;
  logic [15:0] lambda;
  logic [31:0] rate_split;
  logic [15:0] rate_ternary;
  logic [4:0]  penalty_shift;
  logic [23:0] depth;
  logic [4:0][17:0] var_threshold;
  logic [4:0][11:0] grad_threshold;
  logic [15:0] config_ctu;
  logic        config_taken;
  logic        error_flag;
  logic [15:0] ctu_count;
  logic [15:0] tree_count;

  logic        lambda_clk;
  logic        rate_split_clk;
  logic        rate_ternary_clk;
  logic        depth_clk;
  logic        config_ctu_clk;
  logic        ctu_count_clk;
  logic        tree_count_clk;

  // request crossing
  synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Requests are held off for 15 cycles after reset, so that the register port has seen the acknowledge low
  // before a request is served again.
  always_ff @(posedge clk) begin
    if (rst)
      holdoff <= '1;
    else if (holdoff != '0)
      holdoff <= holdoff - 4'd1;
  end

  assign access = request_sync && !acknowledge && holdoff == '0 && !rst;
  assign write = access && request_write;

  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // read holding register
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access && !request_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst)
      early_term <= 1'b0;
    else if (write && request_address == ADDRESS_CONTROL)
      early_term <= request_data[0];
  end

  // lambda
  clock_gate u_lambda_gate (
    .clk       (clk),
    .enable    (rst || (write && request_address == ADDRESS_LAMBDA)),
    .scan_en   (scan_en),
    .gated_clk (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (rst)
      lambda <= 16'd16;
    else
      lambda <= request_data[15:0];
  end

  // rates
  clock_gate u_rate_split_gate (
    .clk       (clk),
    .enable    (rst || (write && request_address == ADDRESS_RATE_SPLIT)),
    .scan_en   (scan_en),
    .gated_clk (rate_split_clk)
  );

  always_ff @(posedge rate_split_clk) begin
    if (rst)
      rate_split <= {8'd3, 8'd3, 8'd2, 8'd1};
    else
      rate_split <= request_data;
  end

  clock_gate u_rate_ternary_gate (
    .clk       (clk),
    .enable    (rst || (write && request_address == ADDRESS_RATE_TERNARY)),
    .scan_en   (scan_en),
    .gated_clk (rate_ternary_clk)
  );

  always_ff @(posedge rate_ternary_clk) begin
    if (rst)
      rate_ternary <= {8'd4, 8'd4};
    else
      rate_ternary <= request_data[15:0];
  end

  // penalty
  always_ff @(posedge clk) begin
    if (rst)
      penalty_shift <= 5'd2;
    else if (write && request_address == ADDRESS_PENALTY)
      penalty_shift <= request_data[4:0];
  end

  // depth limits
  clock_gate u_depth_gate (
    .clk       (clk),
    .enable    (rst || (write && request_address == ADDRESS_DEPTH)),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (rst)
      depth <= {8'd32, 8'd16, 8'd16};
    else
      depth <= request_data[23:0];
  end

  // flatness thresholds, side 8 first
  for (genvar side = 0; side < 5; side++) begin : g_threshold
    logic        var_clk;
    logic [17:0] var_value;
    logic [11:0] grad_value;

    clock_gate u_var_gate (
      .clk       (clk),
      .enable    (rst || (write && request_address == ADDRESS_VAR + 6'(side))),
      .scan_en   (scan_en),
      .gated_clk (var_clk)
    );

    always_ff @(posedge var_clk) begin
      if (rst)
        var_value <= 18'd16;
      else
        var_value <= request_data[17:0];
    end

    always_ff @(posedge clk) begin
      if (rst)
        grad_value <= 12'd4;
      else if (write && request_address == ADDRESS_GRAD + 6'(side))
        grad_value <= request_data[11:0];
    end

    assign var_threshold[side] = var_value;
    assign grad_threshold[side] = grad_value;
  end

  // status
  clock_gate u_config_ctu_gate (
    .clk       (clk),
    .enable    (rst || ctu_start),
    .scan_en   (scan_en),
    .gated_clk (config_ctu_clk)
  );

  always_ff @(posedge config_ctu_clk) begin
    if (rst)
      config_ctu <= '0;
    else
      config_ctu <= ctu_start_number;
  end

  always_ff @(posedge clk) begin
    if (rst)
      config_taken <= 1'b0;
    else if (ctu_start)
      config_taken <= 1'b1;
  end

  // a stream error in the cycle of the clearing write keeps the bit set
  always_ff @(posedge clk) begin
    if (rst)
      error_flag <= 1'b0;
    else if (stream_error)
      error_flag <= 1'b1;
    else if (write && request_address == ADDRESS_STATUS && request_data[16])
      error_flag <= 1'b0;
  end

  // counters
  clock_gate u_ctu_count_gate (
    .clk       (clk),
    .enable    (rst || ctu_start),
    .scan_en   (scan_en),
    .gated_clk (ctu_count_clk)
  );

  always_ff @(posedge ctu_count_clk) begin
    if (rst)
      ctu_count <= '0;
    else
      ctu_count <= ctu_count + 16'd1;
  end

  clock_gate u_tree_count_gate (
    .clk       (clk),
    .enable    (rst || tree_done),
    .scan_en   (scan_en),
    .gated_clk (tree_count_clk)
  );

  always_ff @(posedge tree_count_clk) begin
    if (rst)
      tree_count <= '0;
    else
      tree_count <= tree_count + 16'd1;
  end

  // read selection
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CONTROL:      read_value[0] = early_term;
      ADDRESS_LAMBDA:       read_value[15:0] = lambda;
      ADDRESS_RATE_SPLIT:   read_value = rate_split;
      ADDRESS_RATE_TERNARY: read_value[15:0] = rate_ternary;
      ADDRESS_PENALTY:      read_value[4:0] = penalty_shift;
      ADDRESS_DEPTH:        read_value[23:0] = depth;
      6'h08:                read_value[17:0] = var_threshold[0];
      6'h09:                read_value[17:0] = var_threshold[1];
      6'h0a:                read_value[17:0] = var_threshold[2];
      6'h0b:                read_value[17:0] = var_threshold[3];
      6'h0c:                read_value[17:0] = var_threshold[4];
      6'h10:                read_value[11:0] = grad_threshold[0];
      6'h11:                read_value[11:0] = grad_threshold[1];
      6'h12:                read_value[11:0] = grad_threshold[2];
      6'h13:                read_value[11:0] = grad_threshold[3];
      6'h14:                read_value[11:0] = grad_threshold[4];
      ADDRESS_STATUS:       read_value = {config_taken, 14'd0, error_flag, config_ctu};
      ADDRESS_COUNT:        read_value = {tree_count, ctu_count};
      default:              read_value = '0;
    endcase
  end

  // live configuration
  always_comb begin
    live_config.early_term = early_term;
    live_config.lambda = lambda;
    live_config.rate[sda_pkg::RATE_LEAF] = rate_split[7:0];
    live_config.rate[sda_pkg::RATE_QT] = rate_split[15:8];
    live_config.rate[sda_pkg::RATE_BT_H] = rate_split[23:16];
    live_config.rate[sda_pkg::RATE_BT_V] = rate_split[31:24];
    live_config.rate[sda_pkg::RATE_TT_H] = rate_ternary[7:0];
    live_config.rate[sda_pkg::RATE_TT_V] = rate_ternary[15:8];
    live_config.penalty_shift = penalty_shift;
    live_config.qt_min = depth[7:0];
    live_config.bt_min = depth[15:8];
    live_config.tt_min = depth[23:16];
    live_config.var_threshold = var_threshold;
    live_config.grad_threshold = grad_threshold;
  end

endmodule
