module satd_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [159:0] in_orig,
  input  logic [159:0] in_pred,
  input  logic [1:0]   in_quadrant,
  input  logic [2:0]   in_candidate,
  input  logic [7:0]   in_original,
  input  logic         in_last,
  input  logic         in_slot,
  output logic         out_valid,
  output logic [14:0]  out_satd,
  output logic [1:0]   out_quadrant,
  output logic [2:0]   out_candidate,
  output logic [7:0]   out_original,
  output logic         out_last,
  output logic         out_slot
);

  typedef struct packed {
    logic [1:0] quadrant;
    logic [2:0] candidate;
    logic [7:0] original;
    logic       last;
    logic       slot;
  } tag_t;

  logic [5:1] valid;
  tag_t       tag_1;
  tag_t       tag_2;
  tag_t       tag_3;
  tag_t       tag_4;
  tag_t       tag_5;
  logic       clk_1;
  logic       clk_2;
  logic       clk_3;
  logic       clk_4;
  logic       clk_5;

  logic signed [10:0] residual_next [16];
  logic signed [10:0] residual [16];
  logic signed [12:0] row_next [16];
  logic signed [12:0] row [16];
  logic signed [14:0] column [16];
  logic signed [14:0] transform [16];
  logic [31:0][15:0]  term;
  logic [15:0]        group_sum [3];
  logic [15:0]        group_carry [3];
  logic [5:0][15:0]   partial;
  logic [15:0]        total_sum;
  logic [15:0]        total_carry;
  logic [15:0]        total;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  clock_gate u_gate_1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_1));
  clock_gate u_gate_2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gated_clk(clk_2));
  clock_gate u_gate_3 (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gated_clk(clk_3));
  clock_gate u_gate_4 (.clk(clk), .enable(valid[3]), .scan_en(scan_en), .gated_clk(clk_4));
  clock_gate u_gate_5 (.clk(clk), .enable(valid[4]), .scan_en(scan_en), .gated_clk(clk_5));

  // residual
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residual_next[i] = $signed({1'b0, in_orig[10*i +: 10]}) - $signed({1'b0, in_pred[10*i +: 10]});
    end
  end

  always_ff @(posedge clk_1) begin
    tag_1    <= '{in_quadrant, in_candidate, in_original, in_last, in_slot};
    residual <= residual_next;
  end

  // bit c of entry k is 1 where H(k, c) = +1
  localparam logic [3:0][3:0] HADAMARD = {4'b1001, 4'b0011, 4'b0101, 4'b1111};

  // rows, U = R H, and columns, T = H U; every output is one signed sum of four entries,
  // formed in carry-save with the +1 of each subtracted entry in a constant row
  for (genvar r = 0; r < 4; r++) begin : row_transform
    for (genvar k = 0; k < 4; k++) begin : entry
      logic [4:0][12:0] part;
      logic [12:0]      part_sum;
      logic [12:0]      part_carry;
      for (genvar c = 0; c < 4; c++) begin : operand
        assign part[c] = HADAMARD[k][c] ? 13'(residual[4*r+c]) : ~13'(residual[4*r+c]);
      end
      assign part[4] = 13'(4 - $countones(HADAMARD[k]));
      carry_save_tree #(.WIDTH(13), .COUNT(5)) u_tree (
        .operand (part),
        .sum     (part_sum),
        .carry   (part_carry)
      );
      assign row_next[4*r+k] = part_sum + part_carry;
    end
  end

  always_ff @(posedge clk_2) begin
    tag_2 <= tag_1;
    row   <= row_next;
  end

  for (genvar c = 0; c < 4; c++) begin : column_transform
    for (genvar k = 0; k < 4; k++) begin : entry
      logic [4:0][14:0] part;
      logic [14:0]      part_sum;
      logic [14:0]      part_carry;
      for (genvar r = 0; r < 4; r++) begin : operand
        assign part[r] = HADAMARD[k][r] ? 15'(row[4*r+c]) : ~15'(row[4*r+c]);
      end
      assign part[4] = 15'(4 - $countones(HADAMARD[k]));
      carry_save_tree #(.WIDTH(15), .COUNT(5)) u_tree (
        .operand (part),
        .sum     (part_sum),
        .carry   (part_carry)
      );
      assign column[4*k+c] = part_sum + part_carry;
    end
  end

  always_ff @(posedge clk_3) begin
    tag_3     <= tag_2;
    transform <= column;
  end

  // absolute sum in carry-save form, each entry as its ones' complement magnitude; a negative
  // entry adds the +1 of its two's complement as a row of its own
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      term[i]    = 16'(transform[i][13:0] ^ {14{transform[i][14]}});
      term[16+i] = 16'(transform[i][14]);
    end
  end

  // three trees over the 32 rows leave six rows for stage 5
  for (genvar g = 0; g < 3; g++) begin : group
    localparam int FIRST = 11 * g;
    localparam int COUNT = (g == 2) ? 10 : 11;
    carry_save_tree #(.WIDTH(16), .COUNT(COUNT)) u_tree (
      .operand (term[FIRST +: COUNT]),
      .sum     (group_sum[g]),
      .carry   (group_carry[g])
    );
  end

  always_ff @(posedge clk_4) begin
    tag_4 <= tag_3;
    for (int g = 0; g < 3; g++) begin
      partial[2*g]   <= group_sum[g];
      partial[2*g+1] <= group_carry[g];
    end
  end

  carry_save_tree #(.WIDTH(16), .COUNT(6)) u_total (
    .operand (partial),
    .sum     (total_sum),
    .carry   (total_carry)
  );

  // every entry of H R H has the parity of the sum of R, so the absolute sum is even and the
  // +1 of the rounding never changes (sum + 1) >> 1
  assign total = total_sum + total_carry;

  always_ff @(posedge clk_5) begin
    tag_5    <= tag_4;
    out_satd <= total[15:1];
  end

  // checks start once a reset has acted, since the state before it is whatever power-up left
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && valid[4]) begin
      assert (!total[0])
      else $error("satd_lane: odd absolute transform sum");
    end
  end

  assign out_valid     = valid[5];
  assign out_quadrant  = tag_5.quadrant;
  assign out_candidate = tag_5.candidate;
  assign out_original  = tag_5.original;
  assign out_last      = tag_5.last;
  assign out_slot      = tag_5.slot;

endmodule
