module split_evaluator
  import sda_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             walk_start,
  input  config_t          walk_config,
  output logic             walk_ready,
  output logic             walk_done,
  output record_t          root_record,
  output logic [23:0]      root_cost,
  input  logic             leaf_valid,
  input  logic [7:0]       leaf_index,
  input  logic [19:0]      leaf_satd,
  input  logic [2:0]       leaf_candidate,
  output logic [8:0]       leaf_count,
  input  logic             state_valid,
  output logic             state_ready,
  input  logic [3:0]       state_x,
  input  logic [3:0]       state_y,
  input  logic [2:0]       state_log_width,
  input  logic [2:0]       state_log_height,
  input  logic             state_quad,
  input  logic [5:1]       state_splits,
  input  logic             state_flat,
  input  logic [7:0]       emit_rd_en,
  input  logic [7:0][7:0]  emit_rd_address,
  output logic [7:0][31:0] bank_rd_data
);

  localparam int WINDOW = 8;
  localparam int BUFFER = 10;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [2:0] log_width;
    logic [2:0] log_height;
    logic       quad;
  } node_t;

  typedef struct packed {
    node_t      node;
    logic [5:1] splits;
    logic       flat;
  } state_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [7:0] address;
  } location_t;

  // lanes that the walk visited: the canonical split and every evaluated split
  function automatic logic [13:0] walked_lanes(input logic quad, input logic [2:0] log_width,
                                               input logic [2:0] log_height, input logic [5:1] splits);
    logic [13:0] canonical;
    canonical = quad ? 14'h000f : (log_height > log_width ? 14'h0030 : 14'h00c0);
    return canonical | {{3{splits[5]}}, {3{splits[4]}}, {2{splits[3]}}, {2{splits[2]}}, {4{splits[1]}}};
  endfunction

  // lanes of parent at which kid is a walked child
  function automatic logic [13:0] child_lanes(input node_t parent, input logic [13:0] walked, input node_t kid);
    logic [3:0]  dx;
    logic [3:0]  dy;
    logic [3:0]  half_w;
    logic [3:0]  half_h;
    logic [3:0]  quarter_w;
    logic [3:0]  quarter_h;
    logic        quarter;
    logic        halve_h;
    logic        halve_v;
    logic        trim_h;
    logic        trim_v;
    logic [13:0] lanes;

    dx        = kid.x - parent.x;
    dy        = kid.y - parent.y;
    half_w    = 4'd1 << (parent.log_width - 3'd4);
    half_h    = 4'd1 << (parent.log_height - 3'd4);
    quarter_w = 4'd1 << (parent.log_width - 3'd5);
    quarter_h = 4'd1 << (parent.log_height - 3'd5);
    quarter   = parent.quad && kid.quad && kid.log_width == parent.log_width - 3'd1 && kid.log_height == parent.log_height - 3'd1;
    halve_h   = !kid.quad && kid.log_width == parent.log_width && kid.log_height == parent.log_height - 3'd1;
    halve_v   = !kid.quad && kid.log_width == parent.log_width - 3'd1 && kid.log_height == parent.log_height;
    trim_h    = !kid.quad && kid.log_width == parent.log_width && kid.log_height == parent.log_height - 3'd2;
    trim_v    = !kid.quad && kid.log_width == parent.log_width - 3'd2 && kid.log_height == parent.log_height;

    lanes[0]  = quarter && dx == 4'd0 && dy == 4'd0;
    lanes[1]  = quarter && dx == half_w && dy == 4'd0;
    lanes[2]  = quarter && dx == 4'd0 && dy == half_h;
    lanes[3]  = quarter && dx == half_w && dy == half_h;
    lanes[4]  = halve_h && dx == 4'd0 && dy == 4'd0;
    lanes[5]  = halve_h && dx == 4'd0 && dy == half_h;
    lanes[6]  = halve_v && dx == 4'd0 && dy == 4'd0;
    lanes[7]  = halve_v && dx == half_w && dy == 4'd0;
    lanes[8]  = trim_h && dx == 4'd0 && dy == 4'd0;
    lanes[9]  = halve_h && dx == 4'd0 && dy == quarter_h;
    lanes[10] = trim_h && dx == 4'd0 && dy == 4'd3 * quarter_h;
    lanes[11] = trim_v && dx == 4'd0 && dy == 4'd0;
    lanes[12] = halve_v && dx == quarter_w && dy == 4'd0;
    lanes[13] = trim_v && dx == 4'd3 * quarter_w && dy == 4'd0;
    return lanes & walked;
  endfunction

  // squares of 32 and more may need two read cycles
  function automatic logic maybe_double(input logic [2:0] log_width, input logic [2:0] log_height);
    return log_width == log_height && log_width >= 3'd5;
  endfunction

  function automatic logic [23:0] saturate(input logic [27:0] value);
    return value > 28'(COST_MAX) ? COST_MAX : value[23:0];
  endfunction

  // set-up: rate products of the slot, one multiplication a cycle from registered operands
  logic             walking;
  logic             lr_busy;
  logic [2:0]       lr_step;
  logic [5:0][23:0] lr;
  logic [15:0]      lambda;
  logic [7:0]       rate;
  logic [4:0]       penalty_shift;
  logic             lr_clk;
  logic             slot_clk_setup;

  clock_gate u_gate_setup (.clk(clk), .enable(walk_start), .scan_en(scan_en), .gated_clk(slot_clk_setup));

  always_ff @(posedge slot_clk_setup) begin
    lambda        <= walk_config.lambda;
    penalty_shift <= walk_config.penalty_shift;
  end

  clock_gate u_gate_lr (.clk(clk), .enable(lr_busy && lr_step != 3'd0), .scan_en(scan_en), .gated_clk(lr_clk));

  always_ff @(posedge lr_clk) begin
    lr <= {24'(lambda) * 24'(rate), lr[5:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_busy    <= 1'b0;
      lr_step    <= '0;
      walk_ready <= 1'b0;
    end else if (walk_start) begin
      lr_busy    <= 1'b1;
      lr_step    <= '0;
      walk_ready <= 1'b0;
    end else if (lr_busy) begin
      lr_step <= lr_step + 3'd1;
      if (lr_step == 3'd6) begin
        lr_busy    <= 1'b0;
        walk_ready <= 1'b1;
      end
    end
    if (lr_busy) begin
      rate <= walk_config.rate[lr_step];
    end
  end

  // issue window
  state_t            slot_state [WINDOW];
  logic [WINDOW-1:0] slot_valid;
  logic [WINDOW-1:0] slot_dep [WINDOW];
  logic [2:0]        slot_wait [WINDOW];
  logic [WINDOW-1:0] slot_older [WINDOW];
  logic [WINDOW-1:0] ready;
  logic [WINDOW-1:0] slot_urgent;
  logic [WINDOW-1:0] urgent_ready;
  logic [WINDOW-1:0] choice;
  logic [WINDOW-1:0] pick;
  logic [2:0]        enter_index;
  logic              enter;
  state_t            new_state;
  logic              second_pending;
  logic [WINDOW-1:0] second_slot;
  logic [$clog2(BUFFER+1)-1:0] buffer_count;
  logic              hold;
  logic              issue_new;
  logic [WINDOW-1:0] issue_slot;
  logic [WINDOW-1:0] freed;
  state_t            issue_state;
  logic              effective;
  logic              double;
  node_t             history [2];
  logic [1:0]        history_valid;

  assign new_state = '{node: '{x: state_x, y: state_y, log_width: state_log_width, log_height: state_log_height,
                              quad: state_quad},
                       splits: state_splits, flat: state_flat};

  always_comb begin
    state_ready = !(&slot_valid);
    enter       = state_valid && state_ready;
    enter_index = '0;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      if (!slot_valid[j]) begin
        enter_index = 3'(j);
      end
    end

    for (int j = 0; j < WINDOW; j++) begin
      ready[j] = slot_valid[j] && slot_dep[j] == '0
                 && (maybe_double(slot_state[j].node.log_width, slot_state[j].node.log_height) ? slot_wait[j] == 3'd0
                                                                                                : slot_wait[j] <= 3'd1)
                 && !(second_pending && second_slot[j]);
    end

    // a parent that waited for a child goes first, then the oldest ready state
    urgent_ready = ready & slot_urgent;
    choice       = urgent_ready != '0 ? urgent_ready : ready;
    for (int j = 0; j < WINDOW; j++) begin
      pick[j] = choice[j] && (choice & slot_older[j]) == '0;
    end

    // a read selected now happens up to four cycles later, and a record may enter the buffer in each of them
    hold        = buffer_count >= ($clog2(BUFFER+1))'(BUFFER - 4);
    issue_new   = walking && ready != '0 && !hold && !second_pending;
    issue_slot  = second_pending ? second_slot : pick;
    issue_state = '0;
    for (int j = 0; j < WINDOW; j++) begin
      if (issue_slot[j]) begin
        issue_state = issue_state | slot_state[j];
      end
    end

    // a square of 32 or more takes two read cycles, so the selection skips a cycle after it
    double    = maybe_double(issue_state.node.log_width, issue_state.node.log_height);
    effective = second_pending || (issue_new && !double);
    freed     = effective ? issue_slot : '0;
  end

  // locate stage: children of the selected state and their banks
  logic        locate_valid;
  logic        locate_double;
  state_t      locate_state;
  logic        locate_clk;

  clock_gate u_gate_locate (.clk(clk), .enable(issue_new), .scan_en(scan_en), .gated_clk(locate_clk));

  always_ff @(posedge locate_clk) begin
    locate_state  <= issue_state;
    locate_double <= double;
  end

  logic           [13:0] child_exist;
  logic [13:0]     [3:0] child_x;
  logic [13:0]     [3:0] child_y;
  logic [13:0]     [2:0] child_log_width;
  logic [13:0]     [2:0] child_log_height;
  logic           [13:0] child_quad;
  logic [13:0]     [2:0] child_bank;
  logic [13:0]     [7:0] child_address;
  logic                  unused_bits;

  assign unused_bits = ^{walk_config.early_term, walk_config.qt_min, walk_config.bt_min, walk_config.tt_min,
                         walk_config.var_threshold, walk_config.grad_threshold, child_x, child_y, child_log_width,
                         child_log_height, child_quad};

  state_children u_children (
    .x                (locate_state.node.x),
    .y                (locate_state.node.y),
    .log_width        (locate_state.node.log_width),
    .log_height       (locate_state.node.log_height),
    .quad             (locate_state.node.quad),
    .child_exist      (child_exist),
    .child_x          (child_x),
    .child_y          (child_y),
    .child_log_width  (child_log_width),
    .child_log_height (child_log_height),
    .child_quad       (child_quad),
    .child_bank       (child_bank),
    .child_address    (child_address)
  );

  // route stage: two children in one bank are read in two cycles
  logic                 route_valid;
  logic                 route_double;
  state_t               route_state;
  location_t            route_location;
  logic [13:0]          route_walked;
  logic [13:0][2:0]     route_bank;
  logic [13:0][7:0]     route_address;
  logic                 route_clk;

  clock_gate u_gate_route (.clk(clk), .enable(locate_valid), .scan_en(scan_en), .gated_clk(route_clk));

  always_ff @(posedge route_clk) begin
    route_double   <= locate_double;
    route_state    <= locate_state;
    route_location <= bank_map_pkg::bank_slot(locate_state.node.x, locate_state.node.y,
                                              locate_state.node.log_width, locate_state.node.log_height,
                                              locate_state.node.quad);
    route_walked   <= walked_lanes(locate_state.node.quad, locate_state.node.log_width,
                                   locate_state.node.log_height, locate_state.splits) & child_exist;
    route_bank     <= child_bank;
    route_address  <= child_address;
  end

  logic [13:0]          lane_rank;
  logic [1:0][7:0]      rank_read;
  logic [1:0][7:0][7:0] rank_address;

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      lane_rank[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (route_walked[j] && route_bank[j] == route_bank[k]) begin
          lane_rank[k] = 1'b1;
        end
      end
    end
    rank_read    = '0;
    rank_address = '0;
    for (int k = 0; k < 14; k++) begin
      if (route_walked[k]) begin
        rank_read[lane_rank[k]][route_bank[k]]    = 1'b1;
        rank_address[lane_rank[k]][route_bank[k]] = route_address[k];
      end
    end
  end

  // read stage: one cycle, or two when a bank holds two of the children
  logic                 read_valid;
  logic                 read_double;
  logic                 read_second;
  state_t               read_state;
  location_t            read_location;
  logic [13:0]          read_walked;
  logic [13:0]          read_lane_rank;
  logic [13:0][2:0]     read_lane_bank;
  logic [1:0][7:0]      read_rank_read;
  logic [1:0][7:0][7:0] read_rank_address;
  logic                 read_clk;
  logic [7:0]           bank_read;
  logic [7:0][7:0]      bank_read_address;

  clock_gate u_gate_read (.clk(clk), .enable(route_valid), .scan_en(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_double       <= route_double;
    read_state        <= route_state;
    read_location     <= route_location;
    read_walked       <= route_walked;
    read_lane_rank    <= lane_rank;
    read_lane_bank    <= route_bank;
    read_rank_read    <= rank_read;
    read_rank_address <= rank_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locate_valid <= 1'b0;
      route_valid  <= 1'b0;
      read_valid   <= 1'b0;
      read_second  <= 1'b0;
    end else begin
      locate_valid <= issue_new;
      route_valid  <= locate_valid;
      read_valid   <= route_valid || (read_valid && read_double && !read_second);
      read_second  <= read_valid && read_double && !read_second;
    end
  end

  assign bank_read         = read_valid ? read_rank_read[read_second] : '0;
  assign bank_read_address = read_rank_address[read_second];

  // window update: a child that is still waiting in the window blocks its parent; a child issued in the last
  // three cycles makes its parent wait until the child's record can be forwarded into the sum stage
  logic [WINDOW-1:0] new_dep;
  logic [2:0]        new_wait;
  logic [13:0]       new_walked;
  logic [WINDOW-1:0] slot_clk;

  always_comb begin
    new_dep    = '0;
    new_wait   = '0;
    new_walked = walked_lanes(new_state.node.quad, new_state.node.log_width, new_state.node.log_height,
                                new_state.splits);
    for (int j = 0; j < WINDOW; j++) begin
      if (slot_valid[j] && child_lanes(new_state.node, new_walked, slot_state[j].node) != '0) begin
        if (freed[j]) begin
          new_wait = 3'd3;
        end else begin
          new_dep[j] = 1'b1;
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (history_valid[h] && child_lanes(new_state.node, new_walked, history[h]) != '0 && new_wait < 3'(2 - h)) begin
        new_wait = 3'(2 - h);
      end
    end
  end

  for (genvar j = 0; j < WINDOW; j++) begin : window
    state_t value;

    clock_gate u_gate (.clk(clk), .enable(enter && enter_index == 3'(j)), .scan_en(scan_en),
                       .gated_clk(slot_clk[j]));

    always_ff @(posedge slot_clk[j]) begin
      value <= new_state;
    end

    assign slot_state[j] = value;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW; j++) begin
      if (rst) begin
        slot_valid[j] <= 1'b0;
      end else if (enter && enter_index == 3'(j)) begin
        slot_valid[j] <= 1'b1;
      end else if (freed[j]) begin
        slot_valid[j] <= 1'b0;
      end

      if (enter && enter_index == 3'(j)) begin
        slot_dep[j]    <= new_dep;
        slot_wait[j]   <= new_wait;
        slot_urgent[j] <= new_wait != 3'd0;
        slot_older[j] <= slot_valid & ~freed;
      end else begin
        if ((slot_dep[j] & freed) != '0) begin
          slot_dep[j] <= slot_dep[j] & ~freed;
          slot_wait[j]             <= 3'd3;
          slot_urgent[j]           <= 1'b1;
        end else if (slot_wait[j] != 3'd0) begin
          slot_wait[j] <= slot_wait[j] - 3'd1;
        end
        slot_older[j] <= slot_older[j] & ~freed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      history_valid  <= '0;
    end else begin
      second_pending <= issue_new && double;
      history_valid  <= {history_valid[0], effective};
    end
    if (issue_new && double) begin
      second_slot <= pick;
    end
    history[0] <= issue_state.node;
    history[1] <= history[0];
  end

  // data stage: bank data, or the record still waiting in the write buffer
  logic            r_valid;
  logic            r_final;
  logic            r_rank;
  state_t          r_state;
  location_t       r_location;
  logic [13:0]     r_walked;
  logic [13:0]     r_lane_rank;
  logic [13:0][2:0] r_lane_bank;
  logic [7:0][7:0] r_address;
  logic            r_clk;

  clock_gate u_gate_r (.clk(clk), .enable(read_valid), .scan_en(scan_en), .gated_clk(r_clk));

  always_ff @(posedge r_clk) begin
    r_final     <= !read_double || read_second;
    r_rank      <= read_second;
    r_state     <= read_state;
    r_location  <= read_location;
    r_walked    <= read_walked;
    r_lane_rank <= read_lane_rank;
    r_lane_bank <= read_lane_bank;
    r_address   <= bank_read_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= read_valid;
    end
  end

  // write buffer and the record that left the minimum select last cycle
  record_t               fresh_record;
  logic [23:0]           fresh_shifted;
  location_t             fresh_location;
  logic                  fresh_valid;
  node_t                 m_state;
  logic                  m_valid;
  record_t               buffer_record [BUFFER];
  location_t             buffer_location [BUFFER];
  logic [BUFFER-1:0]     buffer_valid;
  logic [$clog2(BUFFER)-1:0] buffer_head;
  logic [$clog2(BUFFER)-1:0] buffer_tail;
  logic [7:0][31:0]      bank_out;
  logic [7:0][31:0]      bank_data;
  logic [7:0]            bank_hit;

  // every location is written once a walk, so at most one entry matches
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      record_t hit_record;
      hit_record  = '0;
      bank_hit[b] = 1'b0;
      for (int e = 0; e < BUFFER; e++) begin
        if (buffer_valid[e] && buffer_location[e] == {3'(b), r_address[b]}) begin
          hit_record  = hit_record | buffer_record[e];
          bank_hit[b] = 1'b1;
        end
      end
      if (fresh_valid && fresh_location == {3'(b), r_address[b]}) begin
        hit_record  = hit_record | fresh_record;
        bank_hit[b] = 1'b1;
      end
      bank_data[b] = bank_hit[b] ? hit_record : bank_out[b];
    end
  end

  logic [13:0]       lane_load;
  logic [13:0]       forward_now;
  record_t           lane_record [14];
  logic [13:0][23:0] lane_shifted;
  logic [13:0]       lane_clk;
  logic [13:0]       forward;

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      lane_load[k] = r_valid && r_walked[k] && r_lane_rank[k] == r_rank;
    end
    forward_now = m_valid ? child_lanes(r_state.node, r_walked, m_state) : '0;
  end

  // the penalty shift of a leaf child is taken here, after the bank data, to keep it out of the sum stage
  for (genvar k = 0; k < 14; k++) begin : lane
    record_t     value;
    logic [23:0] shifted;
    record_t     data;

    assign data = bank_data[r_lane_bank[k]];

    clock_gate u_gate (.clk(clk), .enable(lane_load[k]), .scan_en(scan_en), .gated_clk(lane_clk[k]));

    always_ff @(posedge lane_clk[k]) begin
      value   <= data;
      shifted <= data.code == CODE_LEAF && data.penalty ? data.value >> penalty_shift : 24'd0;
    end

    assign lane_record[k]  = value;
    assign lane_shifted[k] = shifted;
  end

  // sum stage, part one: child costs and the leaf distortion
  logic        s1_valid;
  state_t      s1_state;
  location_t   s1_location;
  logic        s1_clk;

  clock_gate u_gate_s1 (.clk(clk), .enable(r_valid && r_final), .scan_en(scan_en), .gated_clk(s1_clk));

  always_ff @(posedge s1_clk) begin
    s1_state    <= r_state;
    s1_location <= r_location;
    forward     <= forward_now;
  end

  // a leaf child costs value, value >> P when penalized, and the leaf rate; the option sums stay in carry-save
  // form, which is exact because saturating the total equals saturating every child first
  record_t           kid [14];
  logic [13:0][27:0] kid_value;
  logic [13:0][27:0] kid_shifted;
  logic [13:0][27:0] kid_rate;
  logic [25:0]       distortion;
  logic              leaf_ok;
  logic              uniform;
  logic [2:0]        candidate;

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      kid[k]         = forward[k] ? fresh_record : lane_record[k];
      kid_value[k]   = 28'(kid[k].value);
      kid_shifted[k] = 28'(forward[k] ? fresh_shifted : lane_shifted[k]);
      kid_rate[k]    = kid[k].code == CODE_LEAF ? 28'(lr[RATE_LEAF]) : 28'd0;
    end

    // canonical children: quad split lanes 0 to 3, else the binary split across the longer side
    if (s1_state.node.quad) begin
      candidate  = kid[0].candidate;
      distortion = 26'(kid[0].value) + 26'(kid[1].value) + 26'(kid[2].value) + 26'(kid[3].value);
      leaf_ok    = 1'b1;
      uniform    = 1'b1;
      for (int k = 0; k < 4; k++) begin
        leaf_ok = leaf_ok && kid[k].code == CODE_LEAF;
        uniform = uniform && kid[k].uniform && kid[k].candidate == kid[0].candidate;
      end
    end else if (s1_state.node.log_height > s1_state.node.log_width) begin
      candidate  = kid[4].candidate;
      distortion = 26'(kid[4].value) + 26'(kid[5].value);
      leaf_ok    = kid[4].code == CODE_LEAF && kid[5].code == CODE_LEAF;
      uniform    = kid[4].uniform && kid[5].uniform && kid[4].candidate == kid[5].candidate;
    end else begin
      candidate  = kid[6].candidate;
      distortion = 26'(kid[6].value) + 26'(kid[7].value);
      leaf_ok    = kid[6].code == CODE_LEAF && kid[7].code == CODE_LEAF;
      uniform    = kid[6].uniform && kid[7].uniform && kid[6].candidate == kid[7].candidate;
    end
  end

  logic [5:1][27:0] split_sum;
  logic [5:1][27:0] split_carry;

  carry_save_tree #(.WIDTH(28), .COUNT(13)) u_sum_qt (
    .operand ({kid_value[3:0], kid_shifted[3:0], kid_rate[3:0], 28'(lr[RATE_QT])}),
    .sum     (split_sum[1]),
    .carry   (split_carry[1])
  );

  carry_save_tree #(.WIDTH(28), .COUNT(7)) u_sum_bt_h (
    .operand ({kid_value[5:4], kid_shifted[5:4], kid_rate[5:4], 28'(lr[RATE_BT_H])}),
    .sum     (split_sum[2]),
    .carry   (split_carry[2])
  );

  carry_save_tree #(.WIDTH(28), .COUNT(7)) u_sum_bt_v (
    .operand ({kid_value[7:6], kid_shifted[7:6], kid_rate[7:6], 28'(lr[RATE_BT_V])}),
    .sum     (split_sum[3]),
    .carry   (split_carry[3])
  );

  carry_save_tree #(.WIDTH(28), .COUNT(10)) u_sum_tt_h (
    .operand ({kid_value[10:8], kid_shifted[10:8], kid_rate[10:8], 28'(lr[RATE_TT_H])}),
    .sum     (split_sum[4]),
    .carry   (split_carry[4])
  );

  carry_save_tree #(.WIDTH(28), .COUNT(10)) u_sum_tt_v (
    .operand ({kid_value[13:11], kid_shifted[13:11], kid_rate[13:11], 28'(lr[RATE_TT_V])}),
    .sum     (split_sum[5]),
    .carry   (split_carry[5])
  );

  logic             s2_valid;
  state_t           s2_state;
  location_t        s2_location;
  logic [5:1][27:0] s2_sum;
  logic [5:1][27:0] s2_carry;
  logic [23:0]      s2_distortion;
  logic             s2_leaf_ok;
  logic             s2_uniform;
  logic [2:0]       s2_candidate;
  logic             s2_clk;

  clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .scan_en(scan_en), .gated_clk(s2_clk));

  always_ff @(posedge s2_clk) begin
    s2_state      <= s1_state;
    s2_location   <= s1_location;
    s2_sum        <= split_sum;
    s2_carry      <= split_carry;
    s2_distortion <= saturate(28'(distortion));
    s2_leaf_ok    <= leaf_ok;
    s2_uniform    <= uniform;
    s2_candidate  <= candidate;
  end

  // sum stage, part two: split costs, and the leaf cost in carry-save form
  logic [5:1][23:0] split_cost;
  logic             penalty;
  logic [27:0]      leaf_sum;
  logic [27:0]      leaf_carry;

  always_comb begin
    for (int o = 1; o < 6; o++) begin
      split_cost[o] = saturate(s2_sum[o] + s2_carry[o]);
    end
    penalty = !s2_uniform && !s2_state.flat;
  end

  carry_save_tree #(.WIDTH(28), .COUNT(3)) u_sum_leaf (
    .operand ({28'(s2_distortion), penalty ? 28'(s2_distortion >> penalty_shift) : 28'd0, 28'(lr[RATE_LEAF])}),
    .sum     (leaf_sum),
    .carry   (leaf_carry)
  );

  logic [5:1][23:0] m_split_cost;
  logic [27:0]      m_leaf_sum;
  logic [27:0]      m_leaf_carry;
  logic [5:0]       m_option_valid;
  logic [23:0]      m_distortion;
  logic             m_uniform;
  logic             m_penalty;
  logic [2:0]       m_candidate;
  location_t        m_location;
  logic             m_clk;

  clock_gate u_gate_m (.clk(clk), .enable(s2_valid), .scan_en(scan_en), .gated_clk(m_clk));

  always_ff @(posedge m_clk) begin
    m_state        <= s2_state.node;
    m_location     <= s2_location;
    m_split_cost   <= split_cost;
    m_leaf_sum     <= leaf_sum;
    m_leaf_carry   <= leaf_carry;
    m_option_valid <= {s2_state.splits, s2_leaf_ok};
    m_distortion   <= s2_distortion;
    m_uniform      <= s2_uniform;
    m_penalty      <= penalty;
    m_candidate    <= s2_candidate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      m_valid  <= 1'b0;
    end else begin
      s1_valid <= r_valid && r_final;
      s2_valid <= s1_valid;
      m_valid  <= s2_valid;
    end
  end

  // minimum select: every pair compared at once, an invalid option counts above every cost, ties to the lower
  // code; the leaf cost is still in carry-save form, so its compares take the difference of three terms
  logic [27:0]      leaf_exact;
  logic [5:0][5:0]  not_above;
  logic [5:0]       win;
  record_t          m_record;
  logic [23:0]      m_best;

  always_comb begin
    leaf_exact = m_leaf_sum + m_leaf_carry;
    not_above  = '0;
    for (int j = 1; j < 6; j++) begin
      logic [28:0] difference;
      difference      = {5'd0, m_split_cost[j]} - {1'b0, m_leaf_sum} - {1'b0, m_leaf_carry};
      not_above[0][j] = !m_option_valid[j]
                        || (m_option_valid[0] && ($signed(difference) >= 0 || m_split_cost[j] == COST_MAX));
    end
    for (int i = 1; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        not_above[i][j] = !m_option_valid[j] || (m_option_valid[i] && m_split_cost[i] <= m_split_cost[j]);
      end
    end
    for (int i = 0; i < 6; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j > i) begin
          win[i] = win[i] && not_above[i][j];
        end else if (j < i) begin
          win[i] = win[i] && !not_above[j][i];
        end
      end
    end

    m_record = '0;
    m_best   = '0;
    for (int i = 1; i < 6; i++) begin
      if (win[i]) begin
        m_best        = m_best | m_split_cost[i];
        m_record.code = 3'(i);
      end
    end
    if (win[0]) begin
      m_record.value     = m_distortion;
      m_record.candidate = m_candidate;
      m_record.uniform   = m_uniform;
      m_record.penalty   = m_penalty;
    end else begin
      m_record.value = m_best;
    end
  end

  logic fresh_clk;
  logic root_seen;

  clock_gate u_gate_fresh (.clk(clk), .enable(m_valid), .scan_en(scan_en), .gated_clk(fresh_clk));

  always_ff @(posedge fresh_clk) begin
    fresh_record   <= m_record;
    fresh_location <= m_location;
    fresh_shifted  <= win[0] && m_penalty ? m_distortion >> penalty_shift : 24'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= 1'b0;
      root_seen   <= 1'b0;
    end else begin
      fresh_valid <= m_valid;
      if (walk_start) begin
        root_seen <= 1'b0;
      end else if (m_valid && m_state.log_width == 3'd7 && m_state.log_height == 3'd7) begin
        root_seen <= 1'b1;
      end
    end
    if (m_valid && m_state.log_width == 3'd7 && m_state.log_height == 3'd7) begin
      root_record <= m_record;
      root_cost   <= win[0] ? saturate(leaf_exact) : m_best;
    end
  end

  // leaf records from the walker, both 8x8 states of a position
  logic [1:0]  leaf_entry_valid;
  logic [7:0]  leaf_head_index;
  record_t     leaf_head_record;
  logic [1:0]  leaf_head_pending;
  logic [7:0]  leaf_next_index;
  record_t     leaf_next_record;
  record_t     leaf_record;
  location_t   leaf_location [2];
  logic [1:0]  leaf_write_now;
  logic        leaf_retire;

  assign leaf_record = '{penalty: 1'b0, uniform: 1'b1, candidate: leaf_candidate, code: CODE_LEAF,
                         value: 24'(leaf_satd)};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      leaf_location[q] = bank_map_pkg::bank_slot({leaf_head_index[6], leaf_head_index[4], leaf_head_index[2],
                                                  leaf_head_index[0]},
                                                 {leaf_head_index[7], leaf_head_index[5], leaf_head_index[3],
                                                  leaf_head_index[1]},
                                                 3'd3, 3'd3, 1'(q));
    end
  end

  // bank ports: reads of the issue stage, then the fresh record, the oldest buffer entry and leaf records
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0][31:0] bank_write_data;
  logic             fresh_written;
  logic             head_written;

  location_t head_location;
  logic [7:0] fresh_here;
  logic [7:0] head_here;
  logic [7:0] leaf_here;

  assign head_location = buffer_location[buffer_head];

  always_comb begin
    fresh_written = walking && fresh_valid && !bank_read[fresh_location.bank];
    head_written  = walking && buffer_valid[buffer_head] && !bank_read[head_location.bank]
                    && !(fresh_written && fresh_location.bank == head_location.bank);
    for (int q = 0; q < 2; q++) begin
      leaf_write_now[q] = walking && leaf_entry_valid[0] && leaf_head_pending[q] && !bank_read[leaf_location[q].bank]
                          && !(fresh_written && fresh_location.bank == leaf_location[q].bank)
                          && !(head_written && head_location.bank == leaf_location[q].bank);
    end
    leaf_retire = leaf_entry_valid[0] && (leaf_head_pending & ~leaf_write_now) == '0;

    for (int b = 0; b < 8; b++) begin
      fresh_here[b] = fresh_written && fresh_location.bank == 3'(b);
      head_here[b]  = head_written && head_location.bank == 3'(b);
      leaf_here[b]  = (leaf_write_now[0] && leaf_location[0].bank == 3'(b))
                      || (leaf_write_now[1] && leaf_location[1].bank == 3'(b));
      bank_write[b] = fresh_here[b] || head_here[b] || leaf_here[b];
      if (!walking) begin
        bank_enable[b]  = emit_rd_en[b];
        bank_address[b] = emit_rd_address[b];
      end else begin
        bank_enable[b] = bank_read[b] || bank_write[b];
        if (bank_read[b]) begin
          bank_address[b] = bank_read_address[b];
        end else if (fresh_here[b]) begin
          bank_address[b] = fresh_location.address;
        end else if (head_here[b]) begin
          bank_address[b] = head_location.address;
        end else if (leaf_write_now[0] && leaf_location[0].bank == 3'(b)) begin
          bank_address[b] = leaf_location[0].address;
        end else begin
          bank_address[b] = leaf_location[1].address;
        end
      end
      bank_write_data[b] = fresh_here[b] ? fresh_record : head_here[b] ? buffer_record[buffer_head] : leaf_head_record;
    end
  end

  // Clock enables of the banks: every access that the arbitration above may grant a bank, from registers and
  // the bank map alone. The granted enable comes through the arbitration and misses the clock gate's setup,
  // whose clock pin is reached ahead of the bank's.
  logic [7:0] bank_clock_on;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_clock_on[b] = bank_read[b] || emit_rd_en[b]
                         || (fresh_valid && fresh_location.bank == 3'(b))
                         || (buffer_valid[buffer_head] && head_location.bank == 3'(b))
                         || (leaf_entry_valid[0] && leaf_head_pending[0] && leaf_location[0].bank == 3'(b))
                         || (leaf_entry_valid[0] && leaf_head_pending[1] && leaf_location[1].bank == 3'(b));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    cost_bank u_cost_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .clock_enable (bank_clock_on[b]),
      .enable       (bank_enable[b]),
      .write        (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_out[b])
    );
  end

  assign bank_rd_data = bank_out;

  // write buffer, drained in order into idle banks
  logic [BUFFER-1:0] buffer_clk;
  logic              buffer_push;

  assign buffer_push = fresh_valid && !fresh_written;

  for (genvar e = 0; e < BUFFER; e++) begin : buffer
    clock_gate u_gate (.clk(clk), .enable(buffer_push && buffer_tail == ($clog2(BUFFER))'(e)), .scan_en(scan_en),
                       .gated_clk(buffer_clk[e]));

    record_t   record;
    location_t location;

    always_ff @(posedge buffer_clk[e]) begin
      record   <= fresh_record;
      location <= fresh_location;
    end

    assign buffer_record[e]   = record;
    assign buffer_location[e] = location;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (head_written) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head <= buffer_head == ($clog2(BUFFER))'(BUFFER - 1) ? '0 : buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail <= buffer_tail == ($clog2(BUFFER))'(BUFFER - 1) ? '0 : buffer_tail + 1'b1;
      end
      buffer_count <= buffer_count + ($clog2(BUFFER+1))'(buffer_push) - ($clog2(BUFFER+1))'(head_written);
    end
  end

  // leaf queue
  logic [1:0] leaf_clk;
  logic       leaf_shift;
  logic [1:0] leaf_load;

  always_comb begin
    leaf_shift = leaf_retire;
    leaf_load  = '0;
    if (leaf_shift) begin
      leaf_load[0] = leaf_entry_valid[1] || leaf_valid;
      leaf_load[1] = leaf_valid && leaf_entry_valid[1];
    end else if (leaf_valid) begin
      leaf_load[0] = !leaf_entry_valid[0];
      leaf_load[1] = leaf_entry_valid[0];
    end
  end

  for (genvar q = 0; q < 2; q++) begin : leaf_queue
    clock_gate u_gate (.clk(clk), .enable(leaf_load[q]), .scan_en(scan_en), .gated_clk(leaf_clk[q]));
  end

  always_ff @(posedge leaf_clk[0]) begin
    if (leaf_shift && leaf_entry_valid[1]) begin
      leaf_head_index  <= leaf_next_index;
      leaf_head_record <= leaf_next_record;
    end else begin
      leaf_head_index  <= leaf_index;
      leaf_head_record <= leaf_record;
    end
  end

  always_ff @(posedge leaf_clk[1]) begin
    leaf_next_index  <= leaf_index;
    leaf_next_record <= leaf_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_entry_valid <= '0;
    end else if (leaf_shift) begin
      leaf_entry_valid[0] <= leaf_entry_valid[1] || leaf_valid;
      leaf_entry_valid[1] <= leaf_valid && leaf_entry_valid[1];
    end else if (leaf_valid) begin
      leaf_entry_valid[leaf_entry_valid[0]] <= 1'b1;
    end
    if (leaf_shift || (leaf_valid && !leaf_entry_valid[0])) begin
      leaf_head_pending <= 2'b11;
    end else begin
      leaf_head_pending <= leaf_head_pending & ~leaf_write_now;
    end
    if (walk_start) begin
      leaf_count <= '0;
    end else if (leaf_retire) begin
      leaf_count <= leaf_count + 9'd1;
    end
  end

  // end of the walk: the root is written and every buffered record has reached its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      walking   <= 1'b0;
      walk_done <= 1'b0;
    end else if (walk_start) begin
      walking   <= 1'b1;
      walk_done <= 1'b0;
    end else if (walking && root_seen && !fresh_valid && buffer_valid == '0 && leaf_entry_valid == '0) begin
      walking   <= 1'b0;
      walk_done <= 1'b1;
    end
  end

  // checks: records read only after this walk wrote them
  logic [255:0] written [8];

  always_ff @(posedge clk) begin
    if (walk_start) begin
      for (int b = 0; b < 8; b++) begin
        written[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_write[b]) begin
          written[b][bank_address[b]] <= 1'b1;
        end
      end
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
    if (!rst && reset_seen) begin
      for (int k = 0; k < 14; k++) begin
        if (lane_load[k] && !bank_hit[r_lane_bank[k]] && !(r_final && forward_now[k])) begin
          assert (written[r_lane_bank[k]][r_address[r_lane_bank[k]]])
          else $error("split_evaluator: lane %0d read bank %0d address %0d before it was written", k,
                      r_lane_bank[k], r_address[r_lane_bank[k]]);
        end
      end
      if (m_valid) begin
        assert (m_option_valid != '0)
        else $error("split_evaluator: state without an option");
      end
    end
  end

  // checks: a parent is written at most six cycles after its last child, plus the cycles after that write in
  // which it was ready and another state issued, plus the cycles in which its reads waited for a bank; a parent
  // that arrives after its children were written is measured from three cycles after its arrival, and counts
  // contention from its first ready cycle
  logic [4:0]        slack [WINDOW];
  logic [WINDOW-1:0] late;
  logic [WINDOW-1:0] contention;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      contention[j] = ready[j]
                      && (((slack[j] < 5'd6 || late[j]) && issue_new && !pick[j])
                          || (second_pending && !second_slot[j]) || (issue_new && double && pick[j])
                          || hold);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW; j++) begin
      if (enter && enter_index == 3'(j)) begin
        slack[j] <= new_wait == 3'd0 ? 5'd8 : 5'd10 + 5'(new_wait);
        late[j]  <= new_wait == 3'd0 && new_dep == '0;
      end else if ((slot_dep[j] & freed) != '0) begin
        slack[j] <= 5'd13;
        late[j]  <= 1'b0;
      end else if (slot_valid[j]) begin
        slack[j] <= slack[j] - 5'd1 + 5'(contention[j]);
      end
      if (!rst && reset_seen && slot_valid[j] && freed[j]) begin
        assert (slack[j] >= 5'd8 && slack[j] < 5'd24)
        else $error("split_evaluator: parent in slot %0d written later than six cycles after its last child", j);
      end
    end
    if (!rst && reset_seen && buffer_push) begin
      assert (!buffer_valid[buffer_tail])
      else $error("split_evaluator: write buffer overflow");
    end
  end

endmodule
