module stats_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [159:0] in_samples,
  input  logic [39:0]  in_right,
  input  logic [39:0]  in_below,
  input  logic [1:0]   in_quadrant,
  input  logic [7:0]   in_original,
  input  logic         in_slot,
  output logic         out_valid,
  output logic [13:0]  out_sum,
  output logic [23:0]  out_squares,
  output logic [13:0]  out_grad_h,
  output logic [13:0]  out_grad_v,
  output logic [1:0]   out_quadrant,
  output logic [7:0]   out_original,
  output logic         out_slot
);

  typedef struct packed {
    logic [1:0] quadrant;
    logic [7:0] original;
    logic       slot;
  } tag_t;

  logic [3:1] valid;
  tag_t       tag_1;
  tag_t       tag_2;
  tag_t       tag_3;
  logic       clk_1;
  logic       clk_2;
  logic       clk_3;

  logic [9:0]        sample [4][4];
  logic [9:0]        right [4];
  logic [9:0]        below [4];
  logic [15:0][13:0] sample_term;
  logic [13:0]       sum_next;
  logic [13:0]       sum_carry_next;
  logic [19:0]       square_next [16];
  logic [9:0]        step_h_next [16];
  logic [9:0]        step_v_next [16];
  logic [15:0]       sign_h_next;
  logic [15:0]       sign_v_next;

  logic [13:0] sum_1;
  logic [13:0] sum_carry_1;
  logic [19:0] square_1 [16];
  logic [9:0]  step_h_1 [16];
  logic [9:0]  step_v_1 [16];
  logic [15:0] sign_h_1;
  logic [15:0] sign_v_1;

  logic [15:0][23:0] square_term;
  logic [31:0][13:0] step_h_term;
  logic [31:0][13:0] step_v_term;
  logic [23:0]       squares_next;
  logic [23:0]       squares_carry_next;
  logic [13:0]       grad_h_next;
  logic [13:0]       grad_h_carry_next;
  logic [13:0]       grad_v_next;
  logic [13:0]       grad_v_carry_next;

  logic [13:0] sum_2;
  logic [23:0] squares_2;
  logic [23:0] squares_carry_2;
  logic [13:0] grad_h_2;
  logic [13:0] grad_h_carry_2;
  logic [13:0] grad_v_2;
  logic [13:0] grad_v_carry_2;

  // folded square: each cross product s[i] s[j] appears once, at weight 2^(i+j+1)
  function automatic logic [19:0] square_of(input logic [9:0] value);
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      logic [19:0] row;
      row = 20'(value[i]) << (2 * i);
      for (int j = i + 1; j < 10; j++) begin
        row[i+j+1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  // a - b as sign and ones' complement magnitude; a negative step owes a +1
  function automatic logic [10:0] step_of(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return {difference[10], difference[9:0] ^ {10{difference[10]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], in_valid};
    end
  end

  clock_gate u_gate_1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_1));
  clock_gate u_gate_2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gated_clk(clk_2));
  clock_gate u_gate_3 (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gated_clk(clk_3));

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        sample[r][c]        = in_samples[10*(4*r+c) +: 10];
        sample_term[4*r+c]  = 14'(sample[r][c]);
      end
      right[r] = in_right[10*r +: 10];
      below[r] = in_below[10*r +: 10];
    end
  end

  // squares and absolute steps; a left quadrant also takes the step to its right
  // neighbour and an upper quadrant the step to the quadrant below
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        logic [9:0] right_sample;
        logic [9:0] below_sample;
        logic       use_h;
        logic       use_v;
        right_sample = (c == 3) ? right[r] : sample[r][(c+1)%4];
        below_sample = (r == 3) ? below[c] : sample[(r+1)%4][c];
        use_h = (c != 3) || !in_quadrant[0];
        use_v = (r != 3) || !in_quadrant[1];
        square_next[4*r+c] = square_of(sample[r][c]);
        {sign_h_next[4*r+c], step_h_next[4*r+c]} = use_h ? step_of(right_sample, sample[r][c]) : '0;
        {sign_v_next[4*r+c], step_v_next[4*r+c]} = use_v ? step_of(below_sample, sample[r][c]) : '0;
      end
    end
  end

  carry_save_tree #(.WIDTH(14), .COUNT(16)) u_sum (
    .operand (sample_term),
    .sum     (sum_next),
    .carry   (sum_carry_next)
  );

  always_ff @(posedge clk_1) begin
    tag_1       <= '{in_quadrant, in_original, in_slot};
    sum_1       <= sum_next;
    sum_carry_1 <= sum_carry_next;
    square_1    <= square_next;
    step_h_1    <= step_h_next;
    step_v_1    <= step_v_next;
    sign_h_1    <= sign_h_next;
    sign_v_1    <= sign_v_next;
  end

  // totals in carry-save form, with the +1 of every negative step as a row of its own
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      square_term[i] = 24'(square_1[i]);
      step_h_term[i]    = 14'(step_h_1[i]);
      step_v_term[i]    = 14'(step_v_1[i]);
      step_h_term[16+i] = 14'(sign_h_1[i]);
      step_v_term[16+i] = 14'(sign_v_1[i]);
    end
  end

  carry_save_tree #(.WIDTH(24), .COUNT(16)) u_squares (
    .operand (square_term),
    .sum     (squares_next),
    .carry   (squares_carry_next)
  );

  carry_save_tree #(.WIDTH(14), .COUNT(32)) u_grad_h (
    .operand (step_h_term),
    .sum     (grad_h_next),
    .carry   (grad_h_carry_next)
  );

  carry_save_tree #(.WIDTH(14), .COUNT(32)) u_grad_v (
    .operand (step_v_term),
    .sum     (grad_v_next),
    .carry   (grad_v_carry_next)
  );

  always_ff @(posedge clk_2) begin
    tag_2           <= tag_1;
    sum_2           <= sum_1 + sum_carry_1;
    squares_2       <= squares_next;
    squares_carry_2 <= squares_carry_next;
    grad_h_2        <= grad_h_next;
    grad_h_carry_2  <= grad_h_carry_next;
    grad_v_2        <= grad_v_next;
    grad_v_carry_2  <= grad_v_carry_next;
  end

  always_ff @(posedge clk_3) begin
    tag_3       <= tag_2;
    out_sum     <= sum_2;
    out_squares <= squares_2 + squares_carry_2;
    out_grad_h  <= grad_h_2 + grad_h_carry_2;
    out_grad_v  <= grad_v_2 + grad_v_carry_2;
  end

  assign out_valid    = valid[3];
  assign out_quadrant = tag_3.quadrant;
  assign out_original = tag_3.original;
  assign out_slot     = tag_3.slot;

endmodule
