module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk_reset,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        input_request;
  logic        input_write;
  logic [5:0]  input_address;
  logic [31:0] input_data;
  logic        acknowledge_sync;
  logic        acknowledge_fresh;
  logic        served;
  logic [1:0]  confirm;
  logic        start;
  logic        complete;
  logic        replayed;
  logic        finish;
  logic        capture;
  logic        acknowledge_level;
  logic [31:0] response_data;
  logic        field_clk;
  logic        response_clk;

  // port inputs
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      input_request <= 1'b0;
    else
      input_request <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    input_write <= cfg_write;
    input_address <= cfg_addr;
    input_data <= cfg_wdata;
  end

  // acknowledge crossing
  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // A new request is raised only once the acknowledge of the last one is seen low. An acknowledge
  // left over from a request that a reset ended can then never complete the new one.
  assign start = input_request && !request && !acknowledge_level && !acknowledge_sync;

  // An acknowledge completes a request only once it has been seen low after rst_n was last seen low, so that
  // an acknowledge which the clk reset cut short is never taken.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || clk_reset)
      acknowledge_fresh <= 1'b0;
    else if (!acknowledge_sync)
      acknowledge_fresh <= 1'b1;
  end

  assign complete = request && !served && acknowledge_sync && acknowledge_fresh && !clk_reset;
  assign replayed = request && served && confirm == '0 && acknowledge_sync && acknowledge_fresh && !clk_reset;
  assign finish = acknowledge_level && !input_request;
  assign capture = complete && !request_write && !cfg_rst;

  // A write stays requested for two cycles after its cfg_ack, until rst_n has been sampled at the edge of that
  // cfg_ack. If the clk reset is seen by then, the request stays up through the reset, so that the clk side
  // puts the write back as its reset ends and serves it once more without a second cfg_ack.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      served <= 1'b0;
      confirm <= '0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= request_write;
      served <= request_write;
      confirm <= request_write ? 2'd2 : 2'd0;
    end else if (served && confirm != '0) begin
      if (clk_reset) begin
        confirm <= '0;
      end else begin
        confirm <= confirm - 2'd1;
        if (confirm == 2'd1) begin
          request <= 1'b0;
          served <= 1'b0;
        end
      end
    end else if (replayed) begin
      request <= 1'b0;
      served <= 1'b0;
    end
  end

  // request fields, held while the request is open
  clock_gate u_field_gate (
    .clk       (cfg_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    request_write <= input_write;
    request_address <= input_address;
    request_data <= input_data;
  end

  // acknowledge and read data
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      acknowledge_level <= 1'b0;
    else if (complete)
      acknowledge_level <= 1'b1;
    else if (!input_request)
      acknowledge_level <= 1'b0;
  end

  clock_gate u_response_gate (
    .clk       (cfg_clk),
    .enable    (cfg_rst || complete || finish),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (capture)
      response_data <= read_data;
    else
      response_data <= '0;
  end

  assign cfg_ack = acknowledge_level && !cfg_rst;
  assign cfg_rdata = response_data & {32{!cfg_rst}};

endmodule
