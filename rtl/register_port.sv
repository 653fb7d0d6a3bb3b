module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk_reset,
  input  logic        clk_reset_n,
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
  logic        start;
  logic        complete;
  logic        finish;
  logic        capture;
  logic        acknowledge_level;
  logic        clk_reset_sample;
  logic        clk_reset_clear;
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
  assign start = input_request && !request && !acknowledge_level && !acknowledge_sync && !clk_reset;

  // An acknowledge completes a request only once it has been seen low after rst_n was last seen low, so that
  // an acknowledge which the clk reset cut short is never taken.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || clk_reset)
      acknowledge_fresh <= 1'b0;
    else if (!acknowledge_sync)
      acknowledge_fresh <= 1'b1;
  end

  assign complete = request && acknowledge_sync && acknowledge_fresh && !clk_reset;
  assign finish = acknowledge_level && !input_request;
  assign capture = complete && !request_write && !cfg_rst;

  // A clk reset closes the open request, and a completed request is closed with or without cfg_ack (see
  // acknowledge_level below). Such a request is raised again by start once the clk reset has ended and the
  // acknowledge is seen low. So a request left from power-up by a port that no cfg_rst_n has yet reset never
  // outlasts a clk reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || clk_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;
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
  // clk_reset_n is rst_n at the port, unsynchronized. It reaches only clk_reset_sample and, beside it, the
  // setting of acknowledge_level, so that from the edge at which rst_n is first low no acknowledge raises cfg_ack.
  // At the next edge clk_reset_sample holds that low, and at the one after clk_reset is up and clears
  // acknowledge_fresh, however short the reset. A request that the clk reset may have undone is thus closed
  // without cfg_ack, raised again by start and performed after the reset.
  always_ff @(posedge cfg_clk) begin
    clk_reset_sample <= clk_reset_n;
  end

  assign clk_reset_clear = clk_reset_n && clk_reset_sample;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      acknowledge_level <= 1'b0;
    else if (complete && clk_reset_clear)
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
  // a read closed without cfg_ack leaves its data in response_data
  assign cfg_rdata = response_data & {32{cfg_ack}};

endmodule
