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

  localparam int STACK_DEPTH = 7;
  localparam int FIFO_DEPTH  = 2;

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

  // z index of the last 8x8 inside a state
  function automatic logic [7:0] last_leaf(input logic [3:0] x, input logic [3:0] y, input logic [2:0] log_width,
                                           input logic [2:0] log_height);
    logic [3:0] last_x;
    logic [3:0] last_y;
    last_x = x + ((4'd1 << (log_width - 3'd3)) - 4'd1);
    last_y = y + ((4'd1 << (log_height - 3'd3)) - 4'd1);
    return {last_y[3], last_x[3], last_y[2], last_x[2], last_y[1], last_x[1], last_y[0], last_x[0]};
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

  // stack
  state_t                   stack_state [STACK_DEPTH];
  logic [STACK_DEPTH-1:0]   stack_finished;
  logic [2:0]               depth;
  state_t                   top;
  state_t                   second;
  logic                     top_finished;
  state_t                   focus;

  logic unused_bits;

  assign unused_bits = ^{stats_rd_data[127:23], focus.flat};

  always_comb begin
    top          = stack_state[depth == 3'd0 ? 3'd0 : depth - 3'd1];
    second       = stack_state[depth < 3'd2 ? 3'd0 : depth - 3'd2];
    top_finished = depth != 3'd0 && stack_finished[depth - 3'd1];
    focus        = top_finished ? second : top;
  end

  // children of the state in focus: the top, or its parent when the top is finished
  logic            [13:0] child_exist;
  logic [13:0]      [3:0] child_x;
  logic [13:0]      [3:0] child_y;
  logic [13:0]      [2:0] child_log_width;
  logic [13:0]      [2:0] child_log_height;
  logic            [13:0] child_quad;
  logic [13:0]      [2:0] child_bank;
  logic [13:0]      [7:0] child_address;

  state_children u_children (
    .x                (focus.x),
    .y                (focus.y),
    .log_width        (focus.log_width),
    .log_height       (focus.log_height),
    .quad             (focus.quad),
    .child_exist      (child_exist),
    .child_x          (child_x),
    .child_y          (child_y),
    .child_log_width  (child_log_width),
    .child_log_height (child_log_height),
    .child_quad       (child_quad),
    .child_bank       (child_bank),
    .child_address    (child_address)
  );

  logic [13:0] leaf_lane;
  logic [13:0] small_lane;
  logic [13:0] readable;
  logic [13:0] walked;
  logic [13:0] rank;

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      leaf_lane[k]  = child_log_width[k] == 3'd3 && child_log_height[k] == 3'd3;
      small_lane[k] = 4'(child_log_width[k]) + 4'(child_log_height[k]) == 4'd7;
    end
    readable = child_exist & ~leaf_lane;
    walked   = (focus.quad ? 14'h000f : (focus.log_height > focus.log_width ? 14'h0030 : 14'h00c0))
             | {{3{focus.splits[5]}}, {3{focus.splits[4]}}, {2{focus.splits[3]}}, {2{focus.splits[2]}},
                {4{focus.splits[1]}}};
    walked   = walked & readable;

    // a state has at most two children in one bank, so each bank of the map has two read ports
    for (int k = 0; k < 14; k++) begin
      rank[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (readable[j] && child_bank[j] == child_bank[k]) begin
          rank[k] = 1'b1;
        end
      end
    end
  end

  // visited map, banked like the cost banks; records of 8x8 states lie below address 64
  logic [191:0] visited [8];
  logic [7:0][1:0][7:0] port_address;
  logic [7:0][1:0]      port_bit;
  logic [13:0]          visited_lane;

  always_comb begin
    port_address = '0;
    for (int k = 0; k < 14; k++) begin
      if (readable[k]) begin
        port_address[child_bank[k]][rank[k]] = port_address[child_bank[k]][rank[k]] | child_address[k];
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 2; r++) begin
        port_bit[b][r] = port_address[b][r] >= 8'd64 && visited[b][8'(port_address[b][r] - 8'd64)];
      end
    end
    for (int k = 0; k < 14; k++) begin
      visited_lane[k] = port_bit[child_bank[k]][rank[k]];
    end
  end

  // next step of the depth-first walk
  logic [13:0] open;
  logic [13:0] pick_small;
  logic [13:0] pick_big;
  logic [3:0]  small_index;
  logic [3:0]  big_index;
  logic        hand;
  logic        push;
  logic        pop;
  logic        emit;
  logic        go;
  state_t      small_state;
  state_t      push_state;
  state_t      emit_state;
  logic [1:0]  fifo_count;

  always_comb begin
    open       = walked & ~visited_lane;
    pick_small = '0;
    pick_big   = '0;
    small_index = '0;
    big_index   = '0;
    for (int k = 13; k >= 0; k--) begin
      if (open[k] && small_lane[k]) begin
        pick_small  = 14'd1 << k;
        small_index = 4'(k);
      end
      if (open[k] && !small_lane[k]) begin
        pick_big  = 14'd1 << k;
        big_index = 4'(k);
      end
    end

    // a finished top leaves while its parent pushes; an open top hands over a 16x8 or 8x16 and pushes
    pop  = top_finished || open == '0;
    hand = !top_finished && pick_small != '0;
    push = (!top_finished || depth >= 3'd2) && pick_big != '0;
    emit = pop || hand;

    small_state = describe(child_x[small_index], child_y[small_index], child_log_width[small_index],
                           child_log_height[small_index], child_quad[small_index], walk_config.early_term, limit, flat_map);
    if (phase == SETUP) begin
      push_state = describe(4'd0, 4'd0, 3'd7, 3'd7, 1'b1, walk_config.early_term, limit, flat_map);
    end else begin
      push_state = describe(child_x[big_index], child_y[big_index], child_log_width[big_index],
                            child_log_height[big_index], child_quad[big_index], walk_config.early_term, limit, flat_map);
    end
    emit_state = pop ? top : small_state;

    // a state leaves only after every 8x8 inside it has been written
    go = phase == WALK && depth != 3'd0 && fifo_count != 2'(FIFO_DEPTH)
         && (!emit || leaf_count > 9'(last_leaf(emit_state.x, emit_state.y, emit_state.log_width, emit_state.log_height)));
  end

  logic start_walk;

  assign start_walk = phase == SETUP && !walk_start && walk_ready;

  logic [STACK_DEPTH-1:0] stack_load;
  logic [STACK_DEPTH-1:0] stack_clk;
  logic [2:0]             push_level;

  always_comb begin
    push_level = pop ? depth - 3'd1 : depth;
    if (start_walk) begin
      push_level = 3'd0;
    end
    stack_load = '0;
    if (start_walk || (go && push)) begin
      stack_load[push_level] = 1'b1;
    end
  end

  for (genvar e = 0; e < STACK_DEPTH; e++) begin : level
    clock_gate u_gate (.clk(clk), .enable(stack_load[e]), .scan_en(scan_en), .gated_clk(stack_clk[e]));

    state_t value;

    always_ff @(posedge stack_clk[e]) begin
      value <= push_state;
    end

    assign stack_state[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      depth          <= '0;
      stack_finished <= '0;
    end else if (start_walk) begin
      depth             <= 3'd1;
      stack_finished[0] <= 1'b0;
    end else if (go) begin
      if (top_finished) begin
        // the parent is finished once nothing but the pushed child is left open
        if (depth >= 3'd2) begin
          stack_finished[depth - 3'd2] <= (open & ~pick_big) == '0;
        end
        if (push) begin
          stack_finished[depth - 3'd1] <= 1'b0;
        end else begin
          depth <= depth - 3'd1;
        end
      end else if (pop) begin
        depth <= depth - 3'd1;
      end else begin
        stack_finished[depth - 3'd1] <= (open & ~pick_small & ~pick_big) == '0;
        if (push) begin
          stack_finished[depth] <= 1'b0;
          depth <= depth + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      for (int b = 0; b < 8; b++) begin
        visited[b] <= '0;
      end
    end else if (go) begin
      if (hand) begin
        visited[child_bank[small_index]][8'(child_address[small_index] - 8'd64)] <= 1'b1;
      end
      if (push) begin
        visited[child_bank[big_index]][8'(child_address[big_index] - 8'd64)] <= 1'b1;
      end
    end
  end

  // output queue toward the evaluator
  state_t                fifo_state [FIFO_DEPTH];
  logic                  fifo_head;
  logic                  fifo_tail;
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic                  fifo_write;
  logic                  fifo_read;

  assign fifo_write = go && emit;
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
          if (go && pop && depth == 3'd1) begin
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

  // checks
  always_ff @(posedge clk) begin
    if (!rst && go && push) begin
      assert (child_address[big_index] >= 8'd64)
      else $error("tree_walker: pushed state at address %0d", child_address[big_index]);
      assert (push_level < 3'(STACK_DEPTH))
      else $error("tree_walker: stack overflow");
    end
    if (!rst && go && hand) begin
      assert (child_address[small_index] >= 8'd64)
      else $error("tree_walker: handed state at address %0d", child_address[small_index]);
    end
  end

endmodule
