module candidate_select #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       cost_valid,
  input  logic [LANES-1:0][14:0] cost_satd,
  input  logic [LANES-1:0][1:0]  cost_quadrant,
  input  logic [LANES-1:0][2:0]  cost_candidate,
  input  logic [LANES-1:0][7:0]  cost_original,
  input  logic [LANES-1:0]       cost_last,
  input  logic [LANES-1:0]       cost_slot,
  output logic                   choice_valid,
  output logic [16:0]            choice_satd,
  output logic [2:0]             choice_candidate,
  output logic [7:0]             choice_original,
  output logic                   choice_slot
);

  logic [LANES-1:0]       closing_lane;
  logic [LANES-1:0]       head_lane;
  logic [LANES-1:0]       tail_lane;
  logic                   clk_input;
  logic                   input_valid;
  logic                   input_closing;
  logic [LANES-1:0][14:0] input_satd;
  logic [LANES-1:0]       input_head;
  logic [LANES-1:0]       input_tail;
  logic                   input_fresh;
  logic [2:0]             input_candidate;
  logic [7:0]             input_original;
  logic                   input_last;
  logic                   input_slot;
  logic                   closing;
  logic                   fresh;
  logic [LANES:0][16:0]   head_term;
  logic [LANES:0][16:0]   tail_term;
  logic [16:0]            head_sum;
  logic [16:0]            head_carry;
  logic [16:0]            tail_sum;
  logic [16:0]            tail_carry;
  logic [16:0]            partial;
  logic [16:0]            partial_next;
  logic [16:0]            candidate_sum;
  logic [2:0]             closing_candidate;
  logic [7:0]             closing_original;
  logic                   closing_last;
  logic                   closing_slot;

  logic        closed_valid;
  logic [16:0] closed_satd;
  logic [2:0]  closed_candidate;
  logic [7:0]  closed_original;
  logic        closed_last;
  logic        closed_slot;

  logic [16:0] best_satd;
  logic [2:0]  best_candidate;
  logic        better;

  logic clk_partial;
  logic clk_closed;
  logic clk_best;
  logic clk_choice;

  // split the lanes at the quadrant 3 unit, which closes a candidate; the split is registered
  // with the costs, so that only adders follow it
  always_comb begin
    logic seen;
    seen              = 1'b0;
    closing_candidate = '0;
    closing_original  = '0;
    closing_last      = 1'b0;
    closing_slot      = 1'b0;
    for (int j = LANES - 1; j >= 0; j--) begin
      closing_lane[j] = cost_valid[j] && (cost_quadrant[j] == 2'd3);
      seen            = seen || closing_lane[j];
      head_lane[j]    = cost_valid[j] && seen;
      tail_lane[j]    = cost_valid[j] && !seen;
      if (closing_lane[j]) begin
        closing_candidate = cost_candidate[j];
        closing_original  = cost_original[j];
        closing_last      = cost_last[j];
        closing_slot      = cost_slot[j];
      end
    end
    closing = seen;
    fresh   = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      fresh = fresh || (tail_lane[j] && cost_quadrant[j] == 2'd0);
    end
  end

  clock_gate u_gate_input (.clk(clk), .enable(|cost_valid), .scan_en(scan_en), .gated_clk(clk_input));

  always_ff @(posedge clk_input) begin
    input_satd      <= cost_satd;
    input_head      <= head_lane;
    input_tail      <= tail_lane;
    input_fresh     <= fresh;
    input_candidate <= closing_candidate;
    input_original  <= closing_original;
    input_last      <= closing_last;
    input_slot      <= closing_slot;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      head_term[j] = input_head[j] ? 17'(input_satd[j]) : '0;
      tail_term[j] = input_tail[j] ? 17'(input_satd[j]) : '0;
    end
    head_term[LANES] = partial;
    tail_term[LANES] = input_fresh ? '0 : partial;
  end

  carry_save_tree #(.WIDTH(17), .COUNT(LANES + 1)) u_head (
    .operand (head_term),
    .sum     (head_sum),
    .carry   (head_carry)
  );

  carry_save_tree #(.WIDTH(17), .COUNT(LANES + 1)) u_tail (
    .operand (tail_term),
    .sum     (tail_sum),
    .carry   (tail_carry)
  );

  assign candidate_sum = head_sum + head_carry;
  assign partial_next  = tail_sum + tail_carry;

  clock_gate u_gate_partial (.clk(clk), .enable(input_valid), .scan_en(scan_en), .gated_clk(clk_partial));
  clock_gate u_gate_closed (.clk(clk), .enable(input_closing), .scan_en(scan_en), .gated_clk(clk_closed));

  // a quadrant 0 unit restarts the sum, so the partial needs no reset
  always_ff @(posedge clk_partial) begin
    partial <= partial_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      input_closing <= 1'b0;
      closed_valid  <= 1'b0;
      choice_valid  <= 1'b0;
    end else begin
      input_valid   <= |cost_valid;
      input_closing <= closing;
      closed_valid  <= input_closing;
      choice_valid  <= closed_valid && closed_last;
    end
  end

  always_ff @(posedge clk_closed) begin
    closed_satd      <= candidate_sum;
    closed_candidate <= input_candidate;
    closed_original  <= input_original;
    closed_last      <= input_last;
    closed_slot      <= input_slot;
  end

  // cheapest so far; candidate 0 opens an original and ties keep the lower number
  assign better = (closed_candidate == 3'd0) || (closed_satd < best_satd);

  clock_gate u_gate_best (.clk(clk), .enable(closed_valid && better), .scan_en(scan_en), .gated_clk(clk_best));
  clock_gate u_gate_choice (.clk(clk), .enable(closed_valid && closed_last), .scan_en(scan_en), .gated_clk(clk_choice));

  always_ff @(posedge clk_best) begin
    best_satd      <= closed_satd;
    best_candidate <= closed_candidate;
  end

  always_ff @(posedge clk_choice) begin
    choice_satd      <= better ? closed_satd : best_satd;
    choice_candidate <= better ? closed_candidate : best_candidate;
    choice_original  <= closed_original;
    choice_slot      <= closed_slot;
  end

  // checks start once a reset has acted, since the state before it is whatever power-up left
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert ((closing_lane & (closing_lane - 1'b1)) == '0)
      else $error("candidate_select: two candidates close in one cycle");
    end
  end

endmodule
