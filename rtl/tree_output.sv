module tree_output
  import sda_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             emit_start,
  input  logic [15:0]      emit_number,
  input  logic [2:0]       root_code,
  input  logic [23:0]      root_cost,
  output logic             emit_idle,
  output logic             emit_done,
  output logic [7:0]       emit_rd_en,
  output logic [7:0][7:0]  emit_rd_address,
  input  logic [7:0][31:0] bank_rd_data,
  output logic             tree_valid,
  input  logic             tree_ready,
  output logic [63:0]      tree_data,
  output logic             tree_first,
  output logic             tree_last,
  output logic             tree_done
);

  localparam int STACK_DEPTH = 8;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [2:0] log_width;
    logic [2:0] log_height;
    logic       quad;
  } node_t;

  typedef struct packed {
    node_t           node;
    logic [2:0]      code;
    logic [3:0][2:0] kid_code;
  } entry_t;

  typedef struct packed {
    logic            last;
    logic [3:0]      count;
    logic [7:0][2:0] code;
  } send_t;

  typedef enum logic [2:0] {IDLE, LOCATE, READ, READ2, CAPTURE, RESUME} phase_t;

  // children of a split node in output order
  function automatic node_t kid_of(input node_t node, input logic [2:0] code, input logic [1:0] index);
    logic [3:0] half_w;
    logic [3:0] half_h;
    logic [3:0] quarter_w;
    logic [3:0] quarter_h;
    logic [3:0] step;
    node_t      kid;

    half_w    = 4'd1 << (node.log_width - 3'd4);
    half_h    = 4'd1 << (node.log_height - 3'd4);
    quarter_w = 4'd1 << (node.log_width - 3'd5);
    quarter_h = 4'd1 << (node.log_height - 3'd5);
    step      = index == 2'd2 ? 4'd3 : 4'(index);
    kid       = '{x: node.x, y: node.y, log_width: node.log_width, log_height: node.log_height, quad: 1'b0};
    case (code)
      CODE_QT: begin
        kid.x          = index[0] ? node.x + half_w : node.x;
        kid.y          = index[1] ? node.y + half_h : node.y;
        kid.log_width  = node.log_width - 3'd1;
        kid.log_height = node.log_height - 3'd1;
        kid.quad       = node.quad;
      end
      CODE_BT_H: begin
        kid.y          = index[0] ? node.y + half_h : node.y;
        kid.log_height = node.log_height - 3'd1;
      end
      CODE_BT_V: begin
        kid.x         = index[0] ? node.x + half_w : node.x;
        kid.log_width = node.log_width - 3'd1;
      end
      CODE_TT_H: begin
        kid.y          = node.y + step * quarter_h;
        kid.log_height = index == 2'd1 ? node.log_height - 3'd1 : node.log_height - 3'd2;
      end
      default: begin
        kid.x         = node.x + step * quarter_w;
        kid.log_width = index == 2'd1 ? node.log_width - 3'd1 : node.log_width - 3'd2;
      end
    endcase
    return kid;
  endfunction

  function automatic logic [2:0] kid_count(input logic [2:0] code);
    return code == CODE_QT ? 3'd4 : code >= CODE_TT_H ? 3'd3 : 3'd2;
  endfunction

  phase_t      phase;
  node_t       node;
  logic [2:0]  node_code;
  logic [1:0]  queue_count;
  logic        queue_space;

  assign queue_space = queue_count != 2'd2;

  // locate stage: banks and addresses of the node's children
  node_t [3:0]     kid;
  logic [2:0]      count;
  logic [3:0][2:0] slot_bank;
  logic [3:0][7:0] slot_address;

  always_comb begin
    count = kid_count(node_code);
    for (int i = 0; i < 4; i++) begin
      kid[i] = kid_of(node, node_code, 2'(i));
      {slot_bank[i], slot_address[i]} = bank_map_pkg::bank_slot(kid[i].x, kid[i].y, kid[i].log_width,
                                                                kid[i].log_height, kid[i].quad);
    end
  end

  logic [3:0][2:0] kid_bank;
  logic [3:0][7:0] kid_address;
  logic            locate_clk;

  clock_gate u_gate_locate (.clk(clk), .enable(phase == LOCATE), .scan_en(scan_en), .gated_clk(locate_clk));

  always_ff @(posedge locate_clk) begin
    kid_bank    <= slot_bank;
    kid_address <= slot_address;
  end

  // read stage: two children in one bank are read in two cycles
  logic [3:0] kid_rank;
  logic       double_now;
  logic       double;
  logic       second;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kid_rank[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (3'(j) < count && kid_bank[j] == kid_bank[i]) begin
          kid_rank[i] = 1'b1;
        end
      end
    end
    double_now      = (kid_rank & ~(4'hf << count)) != '0;
    second          = phase == READ2;
    emit_rd_en      = '0;
    emit_rd_address = '0;
    for (int i = 0; i < 4; i++) begin
      if ((phase == READ || phase == READ2) && 3'(i) < count && kid_rank[i] == second) begin
        emit_rd_en[kid_bank[i]]      = 1'b1;
        emit_rd_address[kid_bank[i]] = kid_address[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == READ) begin
      double <= double_now;
    end
  end

  // a child read in the first of two cycles is held, since its bank may be read again
  logic [3:0][2:0] held_code;
  logic [3:0][2:0] fresh_code;

  always_ff @(posedge clk) begin
    if (phase == READ2) begin
      for (int i = 0; i < 4; i++) begin
        held_code[i] <= bank_rd_data[kid_bank[i]][26:24];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fresh_code[i] = double && !kid_rank[i] ? held_code[i] : bank_rd_data[kid_bank[i]][26:24];
    end
  end

  // stack of split nodes whose later children are still to be sent
  entry_t [STACK_DEPTH-1:0]     stack_entry;
  logic [STACK_DEPTH-1:0][1:0]  stack_next;
  logic [3:0]                   depth;
  entry_t                       top;
  logic [1:0]                   top_next;
  logic [2:0]                   top_count;
  logic                         top_found;
  logic [1:0]                   top_split;
  logic [2:0]                   top_sent;
  logic                         top_more;
  node_t                        top_kid;

  always_comb begin
    top       = stack_entry[depth == 4'd0 ? 3'd0 : 3'(depth - 4'd1)];
    top_next  = stack_next[depth == 4'd0 ? 3'd0 : 3'(depth - 4'd1)];
    top_count = kid_count(top.code);
    top_found = 1'b0;
    top_split = '0;
    for (int i = 3; i >= 0; i--) begin
      if (2'(i) >= top_next && 3'(i) < top_count && top.kid_code[i] != CODE_LEAF) begin
        top_found = 1'b1;
        top_split = 2'(i);
      end
    end
    top_sent = top_found ? 3'(top_split) - 3'(top_next) + 3'd1 : top_count - 3'(top_next);
    top_more = top_found && 3'(top_split) + 3'd1 < top_count;
    top_kid  = kid_of(top.node, top.code, top_split);
  end

  // capture: send the children up to the first split one, which is read next; children that are all leaves
  // hand over to the stack entry on top
  logic       fresh_found;
  logic [1:0] fresh_split;
  logic [2:0] fresh_sent;
  logic       fresh_more;
  logic       take_top;
  logic       step;
  logic       final_step;
  send_t      send;
  logic       go;

  always_comb begin
    fresh_found = 1'b0;
    fresh_split = '0;
    for (int i = 3; i >= 0; i--) begin
      if (3'(i) < count && fresh_code[i] != CODE_LEAF) begin
        fresh_found = 1'b1;
        fresh_split = 2'(i);
      end
    end
    fresh_sent = fresh_found ? 3'(fresh_split) + 3'd1 : count;
    fresh_more = fresh_found && 3'(fresh_split) + 3'd1 < count;
    take_top   = phase == RESUME || (phase == CAPTURE && !fresh_found && depth != 4'd0 && top_found);

    step       = phase == CAPTURE || phase == RESUME;
    go         = !step || queue_space;
    final_step = step && !(phase == CAPTURE && fresh_found) && (take_top ? !top_found && depth == 4'd1
                                                                         : depth == 4'd0);

    send.last  = final_step;
    send.code  = {8{CODE_END}};
    send.count = '0;
    if (phase == CAPTURE) begin
      send.count = 4'(fresh_sent);
      for (int i = 0; i < 4; i++) begin
        send.code[i] = fresh_code[i];
      end
    end
    if (take_top) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < top_sent) begin
          send.code[3'(send.count) + 3'(i)] = top.kid_code[2'(top_next + 2'(i))];
        end
      end
      send.count = send.count + 4'(top_sent);
    end
  end

  // walk of the chosen tree
  logic [STACK_DEPTH-1:0] stack_clk;
  logic [STACK_DEPTH-1:0] stack_load;
  entry_t                 push_entry;

  assign push_entry = '{node: node, code: node_code, kid_code: fresh_code};

  always_comb begin
    stack_load = '0;
    if (go && phase == CAPTURE && fresh_more) begin
      stack_load[3'(depth)] = 1'b1;
    end
  end

  for (genvar e = 0; e < STACK_DEPTH; e++) begin : level
    entry_t value;

    clock_gate u_gate (.clk(clk), .enable(stack_load[e]), .scan_en(scan_en), .gated_clk(stack_clk[e]));

    always_ff @(posedge stack_clk[e]) begin
      value <= push_entry;
    end

    assign stack_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= IDLE;
      depth     <= '0;
      emit_done <= 1'b0;
    end else begin
      emit_done <= go && (final_step || (phase == IDLE && emit_start && root_code == CODE_LEAF));
      if (go) begin
        case (phase)
          IDLE: begin
            if (emit_start) begin
              depth <= '0;
              phase <= root_code == CODE_LEAF ? IDLE : LOCATE;
            end
          end
          LOCATE: phase <= READ;
          READ: phase <= double_now ? READ2 : CAPTURE;
          READ2: phase <= CAPTURE;
          default: begin
            if (phase == CAPTURE && fresh_found) begin
              phase <= LOCATE;
              if (fresh_more) begin
                stack_next[3'(depth)] <= fresh_split + 2'd1;
                depth                 <= depth + 4'd1;
              end
            end else if (take_top) begin
              if (top_found) begin
                phase <= LOCATE;
                if (top_more) begin
                  stack_next[3'(depth - 4'd1)] <= top_split + 2'd1;
                end else begin
                  depth <= depth - 4'd1;
                end
              end else begin
                depth <= depth - 4'd1;
                phase <= depth == 4'd1 ? IDLE : RESUME;
              end
            end else begin
              phase <= depth == 4'd0 ? IDLE : RESUME;
            end
          end
        endcase
      end
    end
  end

  // node to read next
  logic node_clk;
  logic node_load;

  assign node_load = go && ((phase == IDLE && emit_start) || (step && (fresh_found && phase == CAPTURE || take_top)));

  clock_gate u_gate_node (.clk(clk), .enable(node_load), .scan_en(scan_en), .gated_clk(node_clk));

  always_ff @(posedge node_clk) begin
    if (phase == IDLE) begin
      node      <= '{x: 4'd0, y: 4'd0, log_width: 3'd7, log_height: 3'd7, quad: 1'b1};
      node_code <= root_code;
    end else if (phase == CAPTURE && fresh_found) begin
      node      <= kid[fresh_split];
      node_code <= fresh_code[fresh_split];
    end else begin
      node      <= top_kid;
      node_code <= top.kid_code[top_split];
    end
  end

  // queue of codes toward the packer
  send_t       queue_entry [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_clk;
  logic        queue_push;
  logic        queue_pop;
  send_t       root_send;

  assign root_send  = '{last: root_code == CODE_LEAF, count: 4'd1, code: {{7{CODE_END}}, root_code}};
  assign queue_push = (step && go) || (phase == IDLE && emit_start);

  for (genvar e = 0; e < 2; e++) begin : queue
    send_t value;

    clock_gate u_gate (.clk(clk), .enable(queue_push && queue_tail == 1'(e)), .scan_en(scan_en),
                       .gated_clk(queue_clk[e]));

    always_ff @(posedge queue_clk[e]) begin
      value <= phase == IDLE ? root_send : send;
    end

    assign queue_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_tail <= !queue_tail;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
    end
  end

  // packer: 21 codes a beat, end code 7 after the last one
  send_t            head;
  logic [20:0][2:0] pack;
  logic [4:0]       pack_count;
  logic             flush;
  logic [28:0][2:0] extended;
  logic [5:0]       total;
  logic             beat_now;
  logic             beat_last;
  logic [20:0][2:0] beat_code;
  logic             out_valid;
  logic             out_free;
  logic             header_now;
  logic             pack_go;

  always_comb begin
    head  = queue_entry[queue_head];
    total = 6'(pack_count) + 6'(head.count);
    for (int p = 0; p < 29; p++) begin
      extended[p] = CODE_END;
      if (p < 21 && 5'(p) < pack_count) begin
        extended[p] = pack[p];
      end else if (6'(p) < total) begin
        extended[p] = head.code[3'(6'(p) - 6'(pack_count))];
      end
    end

    // the header leaves first; a final group that overflows a beat leaves its rest in a flush beat
    out_free   = !out_valid || tree_ready;
    header_now = phase == IDLE && emit_start;
    beat_now   = flush || (queue_count != '0 && (total >= 6'd21 || head.last));
    beat_last  = flush || (head.last && total <= 6'd21);
    beat_code  = flush ? pack : extended[20:0];
    pack_go    = !header_now && (!beat_now || out_free);
    queue_pop  = pack_go && !flush && queue_count != '0;
  end

  logic pack_clk;
  logic pack_load;

  assign pack_load = pack_go && (flush || queue_count != '0);

  clock_gate u_gate_pack (.clk(clk), .enable(pack_load), .scan_en(scan_en), .gated_clk(pack_clk));

  always_ff @(posedge pack_clk) begin
    if (flush || (beat_now && total <= 6'd21)) begin
      pack <= {21{CODE_END}};
    end else if (total >= 6'd21) begin
      pack <= {{13{CODE_END}}, extended[28:21]};
    end else begin
      pack <= extended[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      flush      <= 1'b0;
    end else if (pack_load) begin
      if (flush || (beat_now && total <= 6'd21)) begin
        pack_count <= '0;
        flush      <= 1'b0;
      end else if (total >= 6'd21) begin
        pack_count <= 5'(total - 6'd21);
        flush      <= head.last && total > 6'd21;
      end else begin
        pack_count <= 5'(total);
      end
    end
  end

  // output register
  logic out_clk;
  logic out_load;
  logic out_first;
  logic out_last;

  assign out_load = header_now || (pack_go && beat_now);

  clock_gate u_gate_out (.clk(clk), .enable(out_load), .scan_en(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    if (header_now) begin
      tree_data <= {24'd0, emit_number, root_cost};
    end else begin
      tree_data <= {1'b0, beat_code};
    end
  end

  // the marks are reset so that they are known while tree_valid is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_load) begin
      out_first <= header_now;
      out_last  <= !header_now && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tree_done <= 1'b0;
    end else begin
      tree_done <= out_valid && tree_ready && out_last;
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (tree_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign tree_valid = out_valid && !rst;
  assign tree_first = out_first;
  assign tree_last  = out_last;
  assign emit_idle  = phase == IDLE && !out_valid && queue_count == '0 && !flush && pack_count == '0;

  // checks start once a reset has acted, since the state before it is whatever power-up left
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && stack_load != '0) begin
      assert (depth < 4'(STACK_DEPTH))
      else $error("tree_output: stack overflow");
    end
  end

endmodule
