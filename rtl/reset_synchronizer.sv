module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // kept off the scan chains
  logic reset_stage0;
  logic reset_stage1;

  always_ff @(posedge clk) begin
    reset_stage0 <= !rst_n;
    reset_stage1 <= reset_stage0;
  end

  // scan bypass
  assign rst = test_mode ? !rst_n : reset_stage1;

endmodule
