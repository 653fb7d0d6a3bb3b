module tree_walker
  import sda_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           slot_full,
  input  config_t              slot_config [0:1],
  input  logic [FLAT_BITS-1:0] slot_flat [0:1],
  input  logic [15:0]          slot_number [0:1],
  output logic [1:0]           slot_release,
  output logic                 stats_rd_en,
  output logic                 stats_rd_slot,
  output logic [7:0]           stats_rd_addr,
  input  logic [127:0]         stats_rd_data,
  output logic                 walk_start,
  output config_t              walk_config,
  output logic [15:0]          walk_number,
  input  logic                 walk_ready,
  input  logic                 walk_done,
  output logic                 emit_start,
  input  logic                 emit_idle,
  input  logic                 emit_done,
  output logic                 leaf_valid,
  output logic [7:0]           leaf_index,
  output logic [19:0]          leaf_satd,
  output logic [2:0]           leaf_candidate,
  input  logic [8:0]           leaf_count,
  output logic                 state_valid,
  input  logic                 state_ready,
  output logic [3:0]           state_x,
  output logic [3:0]           state_y,
  output logic [2:0]           state_log_width,
  output logic [2:0]           state_log_height,
  output logic                 state_quad,
  output logic [5:1]           state_splits,
  output logic                 state_flat
);

  localparam int FIFO_DEPTH = 2;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [2:0] log_width;
    logic [2:0] log_height;
    logic       quad;
    logic [5:1] splits;
    logic       flat;
  } state_t;

  typedef enum logic [2:0] {IDLE, SETUP, WALK, FINISH, EMIT} phase_t;

  function automatic logic fits(input logic [2:0] a, input logic [2:0] b);
    fits = a >= 3'd3 && b >= 3'd3 && (a > b ? a - b : b - a) <= 3'd2;
  endfunction

  // evaluated splits and flatness of a state
  function automatic state_t describe(input logic [3:0] x, input logic [3:0] y, input logic [2:0] log_width,
                                      input logic [2:0] log_height, input logic quad, input logic early_term,
                                      input logic [2:0][7:0] limit, input logic [FLAT_BITS-1:0] flat_map);
    logic [5:1] exist;
    logic [5:1] allowed;
    logic [5:1] canonical;
    logic [8:0] width;
    logic [8:0] height;
    logic [3:0] last_x;
    logic [3:0] last_y;
    logic       flat;
    state_t     state;

    exist[1] = quad && log_width == log_height && log_width >= 3'd4;
    exist[2] = log_height >= 3'd4 && fits(log_width, log_height - 3'd1);
    exist[3] = log_width >= 3'd4 && fits(log_width - 3'd1, log_height);
    exist[4] = log_height >= 3'd5 && fits(log_width, log_height - 3'd2) && fits(log_width, log_height - 3'd1);
    exist[5] = log_width >= 3'd5 && fits(log_width - 3'd2, log_height) && fits(log_width - 3'd1, log_height);

    width  = 9'd1 << log_width;
    height = 9'd1 << log_height;
    allowed[1] = width >= 9'(limit[2]);
    allowed[2] = height >= 9'(limit[1]);
    allowed[3] = width >= 9'(limit[1]);
    allowed[4] = height >= 9'(limit[0]);
    allowed[5] = width >= 9'(limit[0]);
    canonical = quad ? 5'b00001 : (log_height > log_width ? 5'b00010 : 5'b00100);

    // the aligned squares that contain the state are those whose side does not split it
    last_x = x + ((4'd1 << (log_width - 3'd3)) - 4'd1);
    last_y = y + ((4'd1 << (log_height - 3'd3)) - 4'd1);
    flat = 1'b0;
    for (int n = 1; n < 5; n++) begin
      if ((x >> n) == (last_x >> n) && (y >> n) == (last_y >> n)) begin
        flat = flat | flat_map[flat_index(3'(n), x >> n, y >> n)];
      end
    end

    state.x          = x;
    state.y          = y;
    state.log_width  = log_width;
    state.log_height = log_height;
    state.quad       = quad;
    state.flat       = flat;
    state.splits     = exist & allowed;
    if (early_term && flat) begin
      state.splits = state.splits & canonical;
    end
    return state;
  endfunction

  phase_t                 phase;
  logic                   turn;
  logic [FLAT_BITS-1:0]   flat_map;

  assign walk_config = slot_config[turn];
  assign walk_number = slot_number[turn];
  assign flat_map    = slot_flat[turn];

  logic [2:0][7:0] limit;

  assign limit = {walk_config.qt_min, walk_config.bt_min, walk_config.tt_min};

  // leaf stream: one statistics word a cycle, at most two in flight toward the evaluator
  logic [8:0] leaf_issued;
  logic       leaf_read;

  assign leaf_read      = phase == WALK && !leaf_issued[8] && 9'(leaf_issued - leaf_count) < 9'd2;
  assign stats_rd_en    = leaf_read;
  assign stats_rd_slot  = turn;
  assign stats_rd_addr  = leaf_issued[7:0];
  assign leaf_satd      = stats_rd_data[19:0];
  assign leaf_candidate = stats_rd_data[22:20];

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= leaf_read;
    end
    if (walk_start) begin
      leaf_issued <= '0;
    end else if (leaf_read) begin
      leaf_issued <= leaf_issued + 9'd1;
    end
    if (leaf_read) begin
      leaf_index <= leaf_issued[7:0];
    end
  end

  // walk order: a state above 8x8 belongs to the step given by the z index of its last 8x8 plus the delay of its
  // shape, and within a step the smaller shapes go first. a child is smaller than its parents and has no larger
  // delay, so it always leaves first. the delays grow with the area so that a parent mostly reaches the evaluator
  // after its children are written; without them the six-cycle parent bound fails. maps and delays match the
  // cycle model
  localparam int SHAPES = 21;

  localparam logic [SHAPES-1:0][2:0] SHAPE_LOG_WIDTH  = {
    3'd7, 3'd7, 3'd6, 3'd7, 3'd6, 3'd6, 3'd5, 3'd6, 3'd5, 3'd6, 3'd5, 3'd5, 3'd4, 3'd5, 3'd4, 3'd5, 3'd4, 3'd4,
    3'd3, 3'd4, 3'd3
  };
  localparam logic [SHAPES-1:0][2:0] SHAPE_LOG_HEIGHT = {
    3'd7, 3'd6, 3'd7, 3'd5, 3'd6, 3'd6, 3'd7, 3'd5, 3'd6, 3'd4, 3'd5, 3'd5, 3'd6, 3'd4, 3'd5, 3'd3, 3'd4, 3'd4,
    3'd5, 3'd3, 3'd4
  };
  localparam logic [SHAPES-1:0]      SHAPE_QUAD       = 21'b100010000010000010000;

  localparam logic [SHAPES-1:0][3:0] SHAPE_DELAY = {
    4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd12, 4'd12, 4'd9, 4'd9, 4'd9, 4'd9, 4'd6, 4'd6, 4'd3, 4'd3,
    4'd3, 4'd3, 4'd0, 4'd0
  };
  localparam logic [8:0]             LAST_STEP   = 9'd270;

  // bit l of a shape's map is set when a reachable state of that shape ends at the 8x8 of z index l
  localparam logic [255:0] CORNER_MAP [SHAPES] = '{
    256'hffffffffffffffffffffffffffffffffffffffffffccffccffffffffffccffcc,
    256'hfffffffffffffffffffffafafffffafafffffffffffffffffffffafafffffafa,
    256'hcccccccccccccccccccccccccccccccccccccccccc00cc00cccccccccc00cc00,
    256'hfffffffffffffffffffffafafffffafaffffffffffccffccfffffafaffccfac8,
    256'h8888888888888888888888888888888888888888888888888888888888888888,
    256'haaaaaaaaaaaaaaaaaaaaa0a0aaaaa0a0aaaaaaaaaaaaaaaaaaaaa0a0aaaaa0a0,
    256'hccccccccccccccccccccc8c8ccccc8c8cccccccccc00cc00ccccc8c8cc00c800,
    256'haaaaaaaaaaaaaaaaaaaaa0a0aaaaa0a0aaaaaaaaaa88aa88aaaaa0a0aa88a080,
    256'h8800880088008800880088008800880088008800000000008800880000000000,
    256'h8888888888888888888880808888808088888888880088008888808088008000,
    256'h8000800080008000800080008000800080008000800080008000800080008000,
    256'h8080808080808080808000008080000080808080808080808080000080800000,
    256'h8800880088008800880080008800800088008800000000008800800000000000,
    256'h8080808080808080808000008080000080808080800080008080000080000000,
    256'h8000800000000000800080000000000000000000000000000000000000000000,
    256'h8000800080008000800000008000000080008000000000008000000000000000,
    256'h8000000000000000800000000000000080000000000000008000000000000000,
    256'h8000000080000000000000000000000080000000800000000000000000000000,
    256'h8000800000000000800000000000000000000000000000000000000000000000,
    256'h8000000080000000000000000000000080000000000000000000000000000000,
    256'h8000000000000000000000000000000000000000000000000000000000000000
  };

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [2:0] log_width;
    logic [2:0] log_height;
    logic       quad;
    logic [7:0] last_leaf;
  } entry_t;

  logic [8:0]        step;
  logic [8:0]        ahead;
  logic [8:0]        ahead_corner [SHAPES];
  logic [3:0]        delay;
  logic [7:0]        corner;
  logic [SHAPES-1:0] mask;
  logic [4:0]        count;
  logic [4:0]        next_count;
  logic [SHAPES-1:0] next_mask;
  logic [SHAPES-1:0] ahead_mask;
  logic [SHAPES-1:0] pick;
  logic [SHAPES-1:0] rest;
  logic [SHAPES-1:0] remaining;
  logic [3:0]        corner_x;
  logic [3:0]        corner_y;
  logic [3:0]        span_x;
  logic [3:0]        span_y;
  entry_t            picked;
  entry_t            head;
  logic              head_valid;
  logic              take;
  logic              advance;
  logic              start_walk;
  logic              go;
  logic              last;
  logic [1:0]        fifo_count;
  state_t            emit_state;

  logic unused_bits;

  assign unused_bits = ^stats_rd_data[127:23];

  // map fetch and pick of the smallest shape left in the step
  always_comb begin
    for (int s = 0; s < SHAPES; s++) begin
      ahead_corner[s] = ahead - 9'(SHAPE_DELAY[s]);
      ahead_mask[s]   = ahead >= 9'(SHAPE_DELAY[s]) && ahead_corner[s] < 9'd256
                        && CORNER_MAP[s][ahead_corner[s][7:0]];
    end
    next_count = '0;
    for (int s = 0; s < SHAPES; s++) begin
      next_count = next_count + 5'(next_mask[s]);
    end
    rest     = mask & (mask - SHAPES'(1));
    pick     = mask & ~rest;
    span_x   = '0;
    span_y   = '0;
    delay    = '0;
    picked   = '0;
    for (int s = 0; s < SHAPES; s++) begin
      if (pick[s]) begin
        delay             = delay | SHAPE_DELAY[s];
        span_x            = span_x | ((4'd1 << (SHAPE_LOG_WIDTH[s] - 3'd3)) - 4'd1);
        span_y            = span_y | ((4'd1 << (SHAPE_LOG_HEIGHT[s] - 3'd3)) - 4'd1);
        picked.log_width  = picked.log_width | SHAPE_LOG_WIDTH[s];
        picked.log_height = picked.log_height | SHAPE_LOG_HEIGHT[s];
        picked.quad       = picked.quad | SHAPE_QUAD[s];
      end
    end
    corner           = step[7:0] - 8'(delay);
    corner_x         = {corner[6], corner[4], corner[2], corner[0]};
    corner_y         = {corner[7], corner[5], corner[3], corner[1]};
    picked.x         = corner_x - span_x;
    picked.y         = corner_y - span_y;
    picked.last_leaf = corner;
  end

  // a state leaves only after every 8x8 inside it has been written
  assign start_walk = phase == SETUP && !walk_start && walk_ready;
  assign go         = phase == WALK && head_valid && fifo_count != 2'(FIFO_DEPTH) && leaf_count > 9'(head.last_leaf);
  assign take       = count != '0 && (!head_valid || go);
  assign remaining  = take ? rest : mask;
  assign last       = count == '0 && step == LAST_STEP;

  // the step advances when its map runs empty; the map is counted ahead because go comes late in the cycle
  assign advance = step != LAST_STEP && (count == '0 || (count == 5'd1 && (!head_valid || go)));

  logic head_clk;
  logic mask_clk;
  logic next_clk;

  clock_gate u_head_gate (.clk(clk), .enable(take), .scan_en(scan_en), .gated_clk(head_clk));
  clock_gate u_mask_gate (.clk(clk), .enable(rst || walk_start || take || advance), .scan_en(scan_en),
                          .gated_clk(mask_clk));
  clock_gate u_next_gate (.clk(clk), .enable(walk_start || advance), .scan_en(scan_en), .gated_clk(next_clk));

  always_ff @(posedge head_clk) begin
    head <= picked;
  end

  // a walk starts two steps early, so the maps of steps 0 and 1 are fetched first
  always_ff @(posedge mask_clk) begin
    if (rst) begin
      mask  <= '0;
      count <= '0;
      step  <= LAST_STEP;
      ahead <= '0;
    end else if (walk_start) begin
      mask  <= '0;
      count <= '0;
      step  <= 9'h1fe;
      ahead <= '0;
    end else if (advance) begin
      mask  <= next_mask;
      count <= next_count;
      step  <= step + 9'd1;
      ahead <= ahead + 9'd1;
    end else begin
      mask  <= remaining;
      count <= count - 5'(take);
    end
  end

  always_ff @(posedge next_clk) begin
    if (walk_start) begin
      next_mask <= '0;
    end else begin
      next_mask <= ahead_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (walk_start) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= 1'b1;
    end else if (go) begin
      head_valid <= 1'b0;
    end
  end

  assign emit_state = describe(head.x, head.y, head.log_width, head.log_height, head.quad, walk_config.early_term,
                               limit, flat_map);

  // output queue toward the evaluator
  state_t                fifo_state [FIFO_DEPTH];
  logic                  fifo_head;
  logic                  fifo_tail;
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic                  fifo_write;
  logic                  fifo_read;

  assign fifo_write = go;
  assign fifo_read  = state_valid && state_ready;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : queue
    clock_gate u_gate (.clk(clk), .enable(fifo_write && fifo_tail == 1'(e)), .scan_en(scan_en),
                       .gated_clk(fifo_clk[e]));

    state_t value;

    always_ff @(posedge fifo_clk[e]) begin
      value <= emit_state;
    end

    assign fifo_state[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(fifo_read);
      if (fifo_write) begin
        fifo_tail <= !fifo_tail;
      end
      if (fifo_read) begin
        fifo_head <= !fifo_head;
      end
    end
  end

  assign state_valid      = fifo_count != '0;
  assign state_x          = fifo_state[fifo_head].x;
  assign state_y          = fifo_state[fifo_head].y;
  assign state_log_width  = fifo_state[fifo_head].log_width;
  assign state_log_height = fifo_state[fifo_head].log_height;
  assign state_quad       = fifo_state[fifo_head].quad;
  assign state_splits     = fifo_state[fifo_head].splits;
  assign state_flat       = fifo_state[fifo_head].flat;

  // sequence of a slot: set-up, walk, wait for the root record, emission
  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= IDLE;
      turn         <= 1'b0;
      walk_start   <= 1'b0;
      emit_start   <= 1'b0;
      slot_release <= '0;
    end else begin
      walk_start   <= 1'b0;
      emit_start   <= 1'b0;
      slot_release <= '0;
      case (phase)
        IDLE: begin
          if (slot_full[turn]) begin
            walk_start <= 1'b1;
            phase      <= SETUP;
          end
        end
        SETUP: begin
          if (start_walk) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (go && last) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (walk_done && emit_idle && fifo_count == '0) begin
            emit_start <= 1'b1;
            phase      <= EMIT;
          end
        end
        EMIT: begin
          if (emit_done) begin
            slot_release[turn] <= 1'b1;
            turn               <= !turn;
            phase              <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // checks start once a reset has acted, since the state before it is whatever power-up left
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && go) begin
      assert (emit_state.log_width != 3'd3 || emit_state.log_height != 3'd3)
      else $error("tree_walker: 8x8 state in the walk order");
    end
    if (!rst && reset_seen && fifo_write) begin
      assert (fifo_count != 2'(FIFO_DEPTH) || fifo_read)
      else $error("tree_walker: state queue overflow");
    end
  end

endmodule
