module stats_pack
  import sda_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       stat_valid,
  input  logic [LANES-1:0][13:0] stat_sum,
  input  logic [LANES-1:0][23:0] stat_squares,
  input  logic [LANES-1:0][13:0] stat_grad_h,
  input  logic [LANES-1:0][13:0] stat_grad_v,
  input  logic [LANES-1:0][1:0]  stat_quadrant,
  input  logic [LANES-1:0][7:0]  stat_original,
  input  logic [LANES-1:0]       stat_slot,
  input  logic                   choice_valid,
  input  logic [16:0]            choice_satd,
  input  logic [2:0]             choice_candidate,
  input  logic [7:0]             choice_original,
  input  logic                   choice_slot,
  input  logic                   ctu_start,
  input  logic [15:0]            ctu_start_number,
  input  config_t                live_config,
  input  logic [1:0]             slot_release,
  output logic [1:0]             slot_full,
  output config_t                slot_config [0:1],
  output logic [FLAT_BITS-1:0]   slot_flat [0:1],
  output logic [15:0]            slot_number [0:1],
  output logic                   stats_wr_en,
  output logic                   stats_wr_slot,
  output logic [7:0]             stats_wr_addr,
  output logic [127:0]           stats_wr_data
);

  localparam int FIELDS = 4;
  localparam int CHOICE_DEPTH = 4;

  typedef struct packed {
    logic [15:0] sum;
    logic [25:0] squares;
    logic [15:0] grad_h;
    logic [15:0] grad_v;
  } totals_t;

  typedef struct packed {
    logic [16:0] satd;
    logic [2:0]  candidate;
    logic [7:0]  original;
    logic        slot;
  } choice_t;

  // partial products of a x b and, folded, of a x a, as rows for a carry-save tree
  function automatic logic [7:0][15:0] product_rows(input logic [7:0] a, input logic [7:0] b);
    for (int i = 0; i < 8; i++) begin
      product_rows[i] = b[i] ? 16'(a) << i : '0;
    end
  endfunction

  function automatic logic [7:0][15:0] square_rows(input logic [7:0] a);
    for (int i = 0; i < 8; i++) begin
      square_rows[i] = 16'(a[i]) << (2 * i);
      for (int j = i + 1; j < 8; j++) begin
        square_rows[i][i+j+1] = a[i] & a[j];
      end
    end
  endfunction

  // quadrant totals
  logic [LANES-1:0]       closing_lane;
  logic [LANES-1:0]       head_lane;
  logic [LANES-1:0]       tail_lane;
  logic                   clk_input;
  logic                   input_valid;
  logic                   input_closing;
  logic [LANES-1:0][25:0] input_field [FIELDS];
  logic [LANES-1:0]       input_head;
  logic [LANES-1:0]       input_tail;
  logic                   input_fresh;
  logic [7:0]             input_original;
  logic                   input_slot;
  logic                   closing;
  logic                   fresh;
  logic [7:0]             closing_original;
  logic                   closing_slot;
  logic [LANES:0][25:0]   head_term [FIELDS];
  logic [LANES:0][25:0]   tail_term [FIELDS];
  logic [25:0]            head_sum [FIELDS];
  logic [25:0]            head_carry [FIELDS];
  logic [25:0]            tail_sum [FIELDS];
  logic [25:0]            tail_carry [FIELDS];
  logic [25:0]            partial [FIELDS];
  logic [25:0]            pair_sum [FIELDS];
  logic [25:0]            pair_carry [FIELDS];
  logic [7:0]             pair_original;
  logic                   pair_slot;
  logic                   pair_valid;
  logic                   clk_pair;
  logic                   clk_partial;
  logic                   clk_block;

  // 8x8 totals
  logic       block_valid;
  totals_t    block;
  logic [7:0] block_original;
  logic       block_slot;

  // 8x8 flatness
  logic             clk_f1;
  logic             clk_f2;
  logic             f1_valid;
  totals_t          f1_totals;
  logic [16:0]      f1_grad;
  logic [7:0]       f1_original;
  logic             f1_slot;
  logic [7:0][15:0] f1_rows [3];
  logic [15:0]      f1_product_sum_next [3];
  logic [15:0]      f1_product_carry_next [3];
  logic [15:0]      f1_product_sum [3];
  logic [15:0]      f1_product_carry [3];
  logic [3:0][31:0] f1_term;
  logic [31:0]      f1_square_sum;
  logic [31:0]      f1_square_carry;
  logic             f1_grad_ok;
  logic             f2_valid;
  totals_t          f2_totals;
  logic [7:0]       f2_original;
  logic             f2_slot;
  logic [31:0]      f2_square_sum;
  logic [31:0]      f2_square_carry;
  logic             f2_grad_ok;
  logic [4:0][34:0] f2_term;
  logic [34:0]      f2_excess_sum;
  logic [34:0]      f2_excess_carry;
  logic             f3_valid;
  totals_t          f3_totals;
  logic [7:0]       f3_original;
  logic             f3_slot;
  logic             f3_flat;
  logic             clk_f3;

  // chosen candidates waiting for their statistics
  choice_t                 choice_in;
  choice_t                 choice_entry [CHOICE_DEPTH];
  choice_t                 choice_head;
  logic [2:0]              choice_count;
  logic [1:0]              choice_write_pointer;
  logic [1:0]              choice_read_pointer;
  logic                    choice_bypass;
  logic                    choice_store;
  logic                    choice_take;
  logic [CHOICE_DEPTH-1:0] choice_clk;

  // aligned squares of side 16 to 128 (levels 1 to 4)
  logic [4:1]  level_valid;
  logic [4:1]  level_valid_next;
  logic [23:0] level_sum [1:4];
  logic [33:0] level_squares [1:4];
  logic [24:0] level_grad [1:4];
  logic [7:0]  level_original [1:4];
  logic        level_slot [1:4];

  logic        big_valid;
  logic [2:0]  big_size;
  logic [23:0] big_sum;
  logic [33:0] big_squares;
  logic [24:0] big_grad;
  logic [5:0]  big_group;
  logic        big_slot;
  logic        big_grad_ok;

  logic             clk_b1;
  logic             clk_b2;
  logic             clk_b3;
  logic             b1_valid;
  logic [2:0]       b1_size;
  logic [5:0]       b1_group;
  logic             b1_slot;
  logic [33:0]      b1_squares;
  logic             b1_grad_ok;
  logic [7:0][15:0] b1_rows [6];
  logic [15:0]      b1_product_sum_next [6];
  logic [15:0]      b1_product_carry_next [6];
  logic [15:0]      b1_product_sum [6];
  logic [15:0]      b1_product_carry [6];
  logic [7:0][47:0] b1_term;
  logic [47:0]      b1_square_sum;
  logic [47:0]      b1_square_carry;
  logic             b2_valid;
  logic [2:0]       b2_size;
  logic [5:0]       b2_group;
  logic             b2_slot;
  logic [33:0]      b2_squares;
  logic             b2_grad_ok;
  logic [47:0]      b2_square_sum;
  logic [47:0]      b2_square_carry;
  logic             b3_valid;
  logic [2:0]       b3_size;
  logic [5:0]       b3_group;
  logic             b3_slot;
  logic [47:0]      b3_scaled;
  logic [46:0]      b3_limit;
  logic             b3_grad_ok;
  logic [47:0]      b3_square_sum;
  logic [47:0]      b3_square_carry;
  logic [4:0][49:0] b3_term;
  logic [49:0]      b3_excess_sum;
  logic [49:0]      b3_excess_carry;
  logic             b3_flat;
  logic             b4_valid;
  logic [2:0]       b4_size;
  logic [5:0]       b4_group;
  logic             b4_slot;
  logic             b4_flat;

  // slots
  logic [1:0]   words_done;
  logic [1:0]   map_done;
  logic [1:0]   config_clk;
  logic         clk_word;
  logic [255:0] block_hit;
  logic [84:0]  square_hit;

  // split the lanes at the quadrant 3 unit, which closes an 8x8; the split is registered with
  // the lanes' totals, so that only adders follow it
  always_comb begin
    logic seen;
    seen             = 1'b0;
    closing_original = '0;
    closing_slot     = 1'b0;
    for (int j = LANES - 1; j >= 0; j--) begin
      closing_lane[j] = stat_valid[j] && (stat_quadrant[j] == 2'd3);
      seen            = seen || closing_lane[j];
      head_lane[j]    = stat_valid[j] && seen;
      tail_lane[j]    = stat_valid[j] && !seen;
      if (closing_lane[j]) begin
        closing_original = stat_original[j];
        closing_slot     = stat_slot[j];
      end
    end
    closing = seen;
    fresh   = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      fresh = fresh || (tail_lane[j] && stat_quadrant[j] == 2'd0);
    end
  end

  clock_gate u_gate_input (.clk(clk), .enable(|stat_valid), .scan_en(scan_en), .gated_clk(clk_input));

  always_ff @(posedge clk_input) begin
    for (int j = 0; j < LANES; j++) begin
      input_field[0][j] <= 26'(stat_sum[j]);
      input_field[1][j] <= 26'(stat_squares[j]);
      input_field[2][j] <= 26'(stat_grad_h[j]);
      input_field[3][j] <= 26'(stat_grad_v[j]);
    end
    input_head     <= head_lane;
    input_tail     <= tail_lane;
    input_fresh    <= fresh;
    input_original <= closing_original;
    input_slot     <= closing_slot;
  end

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      for (int j = 0; j < LANES; j++) begin
        head_term[f][j] = input_head[j] ? input_field[f][j] : '0;
        tail_term[f][j] = input_tail[j] ? input_field[f][j] : '0;
      end
      head_term[f][LANES] = partial[f];
      tail_term[f][LANES] = input_fresh ? '0 : partial[f];
    end
  end

  for (genvar f = 0; f < FIELDS; f++) begin : field
    carry_save_tree #(.WIDTH(26), .COUNT(LANES + 1)) u_head (
      .operand (head_term[f]),
      .sum     (head_sum[f]),
      .carry   (head_carry[f])
    );

    carry_save_tree #(.WIDTH(26), .COUNT(LANES + 1)) u_tail (
      .operand (tail_term[f]),
      .sum     (tail_sum[f]),
      .carry   (tail_carry[f])
    );
  end

  clock_gate u_gate_partial (.clk(clk), .enable(input_valid), .scan_en(scan_en), .gated_clk(clk_partial));
  clock_gate u_gate_pair (.clk(clk), .enable(input_closing), .scan_en(scan_en), .gated_clk(clk_pair));
  clock_gate u_gate_block (.clk(clk), .enable(pair_valid), .scan_en(scan_en), .gated_clk(clk_block));

  // a quadrant 0 restarts the sum, so the partial needs no reset
  always_ff @(posedge clk_partial) begin
    for (int f = 0; f < FIELDS; f++) begin
      partial[f] <= tail_sum[f] + tail_carry[f];
    end
  end

  // the 8x8 totals leave the split in carry-save form and are added up in a cycle of their own
  always_ff @(posedge clk_pair) begin
    pair_sum      <= head_sum;
    pair_carry    <= head_carry;
    pair_original <= input_original;
    pair_slot     <= input_slot;
  end

  always_ff @(posedge clk_block) begin
    block.sum      <= 16'(pair_sum[0] + pair_carry[0]);
    block.squares  <= pair_sum[1] + pair_carry[1];
    block.grad_h   <= 16'(pair_sum[2] + pair_carry[2]);
    block.grad_v   <= 16'(pair_sum[3] + pair_carry[3]);
    block_original <= pair_original;
    block_slot     <= pair_slot;
  end

  // 8x8 own flatness, V = 64 Q - S^2 with S^2 from three 8-bit products
  clock_gate u_gate_f1 (.clk(clk), .enable(block_valid), .scan_en(scan_en), .gated_clk(clk_f1));
  clock_gate u_gate_f2 (.clk(clk), .enable(f1_valid), .scan_en(scan_en), .gated_clk(clk_f2));

  // S^2 = (256 h + l)^2 from h^2, l^2 and h l, each first reduced to two rows
  assign f1_rows[0] = square_rows(block.sum[15:8]);
  assign f1_rows[1] = square_rows(block.sum[7:0]);
  assign f1_rows[2] = product_rows(block.sum[15:8], block.sum[7:0]);

  for (genvar n = 0; n < 3; n++) begin : f1_product
    carry_save_tree #(.WIDTH(16), .COUNT(8)) u_tree (
      .operand (f1_rows[n]),
      .sum     (f1_product_sum_next[n]),
      .carry   (f1_product_carry_next[n])
    );
  end

  always_ff @(posedge clk_f1) begin
    logic [16:0] grad;
    grad = 17'(block.grad_h) + 17'(block.grad_v);
    f1_totals      <= block;
    f1_grad        <= grad;
    f1_original    <= block_original;
    f1_slot        <= block_slot;
    f1_product_sum   <= f1_product_sum_next;
    f1_product_carry <= f1_product_carry_next;
    f1_grad_ok     <= 12'(grad[16:6]) <= slot_config[block_slot].grad_threshold[0];
  end

  // the rows of a non-negative sum add up without a carry out, so the two digit squares can
  // share rows
  always_comb begin
    f1_term[0] = {f1_product_sum[0], f1_product_sum[1]};
    f1_term[1] = {f1_product_carry[0], f1_product_carry[1]};
    f1_term[2] = 32'(f1_product_sum[2]) << 9;
    f1_term[3] = 32'(f1_product_carry[2]) << 9;
  end

  carry_save_tree #(.WIDTH(32), .COUNT(4)) u_square_8 (
    .operand (f1_term),
    .sum     (f1_square_sum),
    .carry   (f1_square_carry)
  );

  always_ff @(posedge clk_f2) begin
    f2_totals   <= f1_totals;
    f2_original <= f1_original;
    f2_slot     <= f1_slot;
    f2_grad_ok  <= f1_grad_ok;
    f2_square_sum   <= f1_square_sum;
    f2_square_carry <= f1_square_carry;
  end

  // V >> 12 <= VT, tested as the sign of 64 Q - S^2 - (VT << 12) - 4096 with S^2 still in
  // two rows; the three inverted rows owe +3, which goes into the constant row
  always_comb begin
    f2_term[0] = 35'(f2_totals.squares) << 6;
    f2_term[1] = ~35'(f2_square_sum);
    f2_term[2] = ~35'(f2_square_carry);
    f2_term[3] = ~(35'(slot_config[f2_slot].var_threshold[0]) << 12);
    f2_term[4] = 35'd3 - 35'd4096;
  end

  carry_save_tree #(.WIDTH(35), .COUNT(5)) u_flat_8 (
    .operand (f2_term),
    .sum     (f2_excess_sum),
    .carry   (f2_excess_carry)
  );

  clock_gate u_gate_f3 (.clk(clk), .enable(f2_valid), .scan_en(scan_en), .gated_clk(clk_f3));

  always_ff @(posedge clk_f3) begin
    f3_totals   <= f2_totals;
    f3_original <= f2_original;
    f3_slot     <= f2_slot;
    f3_flat     <= ($signed(f2_excess_sum + f2_excess_carry) < 0) && f2_grad_ok;
  end

  // chosen candidate queue; the choice normally arrives in the cycle its word is assembled
  // and passes straight through
  assign choice_in     = '{choice_satd, choice_candidate, choice_original, choice_slot};
  assign choice_bypass = (choice_count == 3'd0);
  assign choice_head   = choice_bypass ? choice_in : choice_entry[choice_read_pointer];
  assign choice_store  = choice_valid && !(f3_valid && choice_bypass);
  assign choice_take   = f3_valid && !choice_bypass;

  for (genvar e = 0; e < CHOICE_DEPTH; e++) begin : choice_queue
    choice_t store;
    clock_gate u_gate_choice (.clk(clk), .enable(choice_store && choice_write_pointer == 2'(e)), .scan_en(scan_en), .gated_clk(choice_clk[e]));
    always_ff @(posedge choice_clk[e]) begin
      store <= choice_in;
    end
    assign choice_entry[e] = store;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_count         <= '0;
      choice_write_pointer <= '0;
      choice_read_pointer  <= '0;
    end else begin
      choice_count         <= choice_count + 3'(choice_store) - 3'(choice_take);
      choice_write_pointer <= choice_write_pointer + 2'(choice_store);
      choice_read_pointer  <= choice_read_pointer + 2'(choice_take);
    end
  end

  // statistics word
  clock_gate u_gate_word (.clk(clk), .enable(f3_valid), .scan_en(scan_en), .gated_clk(clk_word));

  always_ff @(posedge clk_word) begin
    stats_word_t word;
    word             = '0;
    word.satd        = 20'(choice_head.satd);
    word.candidate   = choice_head.candidate;
    word.sum         = f3_totals.sum;
    word.sum_squares = f3_totals.squares;
    word.grad_h      = f3_totals.grad_h;
    word.grad_v      = f3_totals.grad_v;
    word.flat        = f3_flat;
    stats_wr_data    <= word;
    stats_wr_addr    <= f3_original;
    stats_wr_slot    <= f3_slot;
  end

  // running totals of the aligned squares in z-scan order; a level closes one cycle after
  // the level below it, so at most one square completes in a cycle
  for (genvar level = 1; level <= 4; level++) begin : square_level
    localparam int SUM_BITS = 16 + 2 * level;
    localparam int SQUARES_BITS = 26 + 2 * level;
    localparam int GRAD_BITS = 17 + 2 * level;

    logic                    in_valid;
    logic [SUM_BITS-1:0]     in_sum;
    logic [SQUARES_BITS-1:0] in_squares;
    logic [GRAD_BITS-1:0]    in_grad;
    logic [7:0]              in_original;
    logic                    in_slot;
    logic                    first;
    logic [SUM_BITS-1:0]     sum;
    logic [SQUARES_BITS-1:0] squares;
    logic [GRAD_BITS-1:0]    grad;
    logic [7:0]              original;
    logic                    slot;
    logic                    level_clk;

    if (level == 1) begin : from_block
      assign in_valid    = f1_valid;
      assign in_sum      = SUM_BITS'(f1_totals.sum);
      assign in_squares  = SQUARES_BITS'(f1_totals.squares);
      assign in_grad     = GRAD_BITS'(f1_grad);
      assign in_original = f1_original;
      assign in_slot     = f1_slot;
    end else begin : from_level
      assign in_valid    = level_valid[level-1];
      assign in_sum      = SUM_BITS'(level_sum[level-1]);
      assign in_squares  = SQUARES_BITS'(level_squares[level-1]);
      assign in_grad     = GRAD_BITS'(level_grad[level-1]);
      assign in_original = level_original[level-1];
      assign in_slot     = level_slot[level-1];
    end

    assign first = (in_original[2*level-1 -: 2] == 2'd0);
    assign level_valid_next[level] = in_valid && (in_original[2*level-1 -: 2] == 2'd3);

    clock_gate u_gate_level (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(level_clk));

    always_ff @(posedge level_clk) begin
      sum      <= first ? in_sum : sum + in_sum;
      squares  <= first ? in_squares : squares + in_squares;
      grad     <= first ? in_grad : grad + in_grad;
      original <= in_original;
      slot     <= in_slot;
    end

    assign level_sum[level]      = 24'(sum);
    assign level_squares[level]  = 34'(squares);
    assign level_grad[level]     = 25'(grad);
    assign level_original[level] = original;
    assign level_slot[level]     = slot;
  end

  // square select, one-hot by construction
  always_comb begin
    big_valid = |level_valid;
    big_size  = '0;
    big_sum   = '0;
    big_squares = '0;
    big_grad  = '0;
    big_group = '0;
    big_slot  = 1'b0;
    for (int level = 1; level <= 4; level++) begin
      if (level_valid[level]) begin
        big_size    = big_size | 3'(level);
        big_sum     = big_sum | level_sum[level];
        big_squares = big_squares | level_squares[level];
        big_grad    = big_grad | level_grad[level];
        big_group   = big_group | level_original[level][7:2];
        big_slot    = big_slot | level_slot[level];
      end
    end
  end

  // gradient test (G >> k) <= GT with k = 2 size + 6
  always_comb begin
    logic [16:0] scaled_grad;
    case (big_size)
      3'd1:    scaled_grad = 17'(big_grad >> 8);
      3'd2:    scaled_grad = 17'(big_grad >> 10);
      3'd3:    scaled_grad = 17'(big_grad >> 12);
      default: scaled_grad = 17'(big_grad >> 14);
    endcase
    big_grad_ok = scaled_grad <= 17'(slot_config[big_slot].grad_threshold[big_size]);
  end

  clock_gate u_gate_b1 (.clk(clk), .enable(big_valid), .scan_en(scan_en), .gated_clk(clk_b1));
  clock_gate u_gate_b2 (.clk(clk), .enable(b1_valid), .scan_en(scan_en), .gated_clk(clk_b2));
  clock_gate u_gate_b3 (.clk(clk), .enable(b2_valid), .scan_en(scan_en), .gated_clk(clk_b3));

  // S^2 from the six products of its 8-bit digits, each first reduced to two rows
  assign b1_rows[0] = square_rows(big_sum[23:16]);
  assign b1_rows[1] = square_rows(big_sum[15:8]);
  assign b1_rows[2] = square_rows(big_sum[7:0]);
  assign b1_rows[3] = product_rows(big_sum[23:16], big_sum[15:8]);
  assign b1_rows[4] = product_rows(big_sum[23:16], big_sum[7:0]);
  assign b1_rows[5] = product_rows(big_sum[15:8], big_sum[7:0]);

  for (genvar n = 0; n < 6; n++) begin : b1_product
    carry_save_tree #(.WIDTH(16), .COUNT(8)) u_tree (
      .operand (b1_rows[n]),
      .sum     (b1_product_sum_next[n]),
      .carry   (b1_product_carry_next[n])
    );
  end

  always_ff @(posedge clk_b1) begin
    b1_size       <= big_size;
    b1_group      <= big_group;
    b1_slot       <= big_slot;
    b1_squares    <= big_squares;
    b1_grad_ok    <= big_grad_ok;
    b1_product_sum   <= b1_product_sum_next;
    b1_product_carry <= b1_product_carry_next;
  end

  always_comb begin
    b1_term[0] = {b1_product_sum[0], b1_product_sum[1], b1_product_sum[2]};
    b1_term[1] = {b1_product_carry[0], b1_product_carry[1], b1_product_carry[2]};
    b1_term[2] = 48'(b1_product_sum[3]) << 25;
    b1_term[3] = 48'(b1_product_carry[3]) << 25;
    b1_term[4] = 48'(b1_product_sum[4]) << 17;
    b1_term[5] = 48'(b1_product_carry[4]) << 17;
    b1_term[6] = 48'(b1_product_sum[5]) << 9;
    b1_term[7] = 48'(b1_product_carry[5]) << 9;
  end

  carry_save_tree #(.WIDTH(48), .COUNT(8)) u_square (
    .operand (b1_term),
    .sum     (b1_square_sum),
    .carry   (b1_square_carry)
  );

  always_ff @(posedge clk_b2) begin
    b2_size         <= b1_size;
    b2_group        <= b1_group;
    b2_slot         <= b1_slot;
    b2_squares      <= b1_squares;
    b2_grad_ok      <= b1_grad_ok;
    b2_square_sum   <= b1_square_sum;
    b2_square_carry <= b1_square_carry;
  end

  // n Q and VT << 2k, with k = 2 size + 6
  always_ff @(posedge clk_b3) begin
    logic [17:0] threshold;
    threshold = slot_config[b2_slot].var_threshold[b2_size];
    case (b2_size)
      3'd1: begin
        b3_scaled <= 48'(b2_squares) << 8;
        b3_limit  <= 47'(threshold) << 16;
      end
      3'd2: begin
        b3_scaled <= 48'(b2_squares) << 10;
        b3_limit  <= 47'(threshold) << 20;
      end
      3'd3: begin
        b3_scaled <= 48'(b2_squares) << 12;
        b3_limit  <= 47'(threshold) << 24;
      end
      default: begin
        b3_scaled <= 48'(b2_squares) << 14;
        b3_limit  <= 47'(threshold) << 28;
      end
    endcase
    b3_size    <= b2_size;
    b3_group   <= b2_group;
    b3_slot    <= b2_slot;
    b3_grad_ok <= b2_grad_ok;
    b3_square_sum   <= b2_square_sum;
    b3_square_carry <= b2_square_carry;
  end

  // V >> 2k <= VT, tested as the sign of n Q - S^2 - (VT << 2k) - 2^2k with S^2 still in two
  // rows; the three inverted rows owe +3, which goes into the constant row
  always_comb begin
    b3_term[0] = 50'(b3_scaled);
    b3_term[1] = ~50'(b3_square_sum);
    b3_term[2] = ~50'(b3_square_carry);
    b3_term[3] = ~50'(b3_limit);
    case (b3_size)
      3'd1:    b3_term[4] = 50'd3 - (50'd1 << 16);
      3'd2:    b3_term[4] = 50'd3 - (50'd1 << 20);
      3'd3:    b3_term[4] = 50'd3 - (50'd1 << 24);
      default: b3_term[4] = 50'd3 - (50'd1 << 28);
    endcase
  end

  carry_save_tree #(.WIDTH(50), .COUNT(5)) u_flat_big (
    .operand (b3_term),
    .sum     (b3_excess_sum),
    .carry   (b3_excess_carry)
  );

  assign b3_flat = ($signed(b3_excess_sum + b3_excess_carry) < 0) && b3_grad_ok;

  // the flat bit is registered before it spreads over the map
  always_ff @(posedge clk) begin
    if (b3_valid) begin
      b4_size  <= b3_size;
      b4_group <= b3_group;
      b4_slot  <= b3_slot;
      b4_flat  <= b3_flat;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      input_closing <= 1'b0;
      pair_valid    <= 1'b0;
      block_valid <= 1'b0;
      f1_valid    <= 1'b0;
      f2_valid    <= 1'b0;
      f3_valid    <= 1'b0;
      stats_wr_en <= 1'b0;
      level_valid <= '0;
      b1_valid    <= 1'b0;
      b2_valid    <= 1'b0;
      b3_valid    <= 1'b0;
      b4_valid    <= 1'b0;
      words_done  <= '0;
      map_done    <= '0;
      slot_full   <= '0;
    end else begin
      input_valid   <= |stat_valid;
      input_closing <= closing;
      pair_valid    <= input_closing;
      block_valid <= pair_valid;
      f1_valid    <= block_valid;
      f2_valid    <= f1_valid;
      f3_valid    <= f2_valid;
      stats_wr_en <= f3_valid;
      level_valid <= level_valid_next;
      b1_valid    <= big_valid;
      b2_valid    <= b1_valid;
      b3_valid    <= b2_valid;
      b4_valid    <= b3_valid;
      for (int s = 0; s < 2; s++) begin
        if (slot_release[s]) begin
          words_done[s] <= 1'b0;
          map_done[s]   <= 1'b0;
          slot_full[s]  <= 1'b0;
        end else begin
          if (stats_wr_en && stats_wr_slot == 1'(s) && stats_wr_addr == 8'd255) begin
            words_done[s] <= 1'b1;
          end
          if (b4_valid && b4_slot == 1'(s) && b4_size == 3'd4) begin
            map_done[s] <= 1'b1;
          end
          slot_full[s] <= slot_full[s] || (words_done[s] && map_done[s]);
        end
      end
    end
  end

  // flat maps; the 8x8 bits and the larger squares' bits have one writer each, selected
  // through predecoded halves of their index
  always_comb begin
    logic [15:0] block_high;
    logic [15:0] block_low;
    logic [7:0]  group_high;
    logic [7:0]  group_low;
    logic [15:0] group_32;
    logic [3:0]  group_64;
    block_high = 16'd1 << f3_original[7:4];
    block_low  = 16'd1 << f3_original[3:0];
    group_high = 8'd1 << b4_group[5:3];
    group_low  = 8'd1 << b4_group[2:0];
    group_32   = 16'd1 << b4_group[5:2];
    group_64   = 4'd1 << b4_group[5:4];
    for (int b = 0; b < 256; b++) begin
      block_hit[b] = block_high[b/16] && block_low[b%16];
    end
    for (int i = 0; i < 64; i++) begin
      square_hit[i] = (b4_size == 3'd1) && group_high[i/8] && group_low[i%8];
    end
    for (int i = 0; i < 16; i++) begin
      square_hit[64+i] = (b4_size == 3'd2) && group_32[i];
    end
    for (int i = 0; i < 4; i++) begin
      square_hit[80+i] = (b4_size == 3'd3) && group_64[i];
    end
    square_hit[84] = (b4_size == 3'd4);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 256; b++) begin
        if (f3_valid && f3_slot == 1'(s) && block_hit[b]) begin
          slot_flat[s][b] <= f3_flat;
        end
      end
      for (int i = 0; i < 85; i++) begin
        if (b4_valid && b4_slot == 1'(s) && square_hit[i]) begin
          slot_flat[s][256+i] <= b4_flat;
        end
      end
    end
  end

  // configuration and number of each CTU, taken with its original 0
  for (genvar s = 0; s < 2; s++) begin : slot
    config_t     config_store;
    logic [15:0] number_store;
    clock_gate u_gate_config (.clk(clk), .enable(ctu_start && ctu_start_number[0] == 1'(s)), .scan_en(scan_en), .gated_clk(config_clk[s]));
    always_ff @(posedge config_clk[s]) begin
      config_store <= live_config;
      number_store <= ctu_start_number;
    end
    assign slot_config[s] = config_store;
    assign slot_number[s] = number_store;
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
      else $error("stats_pack: two 8x8 blocks close in one cycle");
      assert ((level_valid & (level_valid - 1'b1)) == '0)
      else $error("stats_pack: two aligned squares complete in one cycle");
      assert (!f3_valid || choice_valid || !choice_bypass)
      else $error("stats_pack: statistics of original %0d ahead of its chosen candidate", f3_original);
      assert (!f3_valid || (choice_head.original == f3_original && choice_head.slot == f3_slot))
      else $error("stats_pack: chosen candidate of original %0d paired with original %0d", choice_head.original, f3_original);
      assert (!(choice_store && !choice_take && choice_count == 3'(CHOICE_DEPTH)))
      else $error("stats_pack: chosen candidate queue overrun");
      assert (!(ctu_start && (slot_full[ctu_start_number[0]] || words_done[ctu_start_number[0]])))
      else $error("stats_pack: CTU %0d started in a slot that was not released", ctu_start_number);
    end
  end

endmodule
