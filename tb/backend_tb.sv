module backend_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sda_pkg::*;

  localparam int MAX_CTUS = 4;
  localparam int MAX_BEATS = 32;
  localparam int KEYS = 1 << 15;
  localparam int NEVER = 32'h3FFF_FFFF;

  // back end as wired in arno_sda, with the producer side driven from the bench
  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 scan_en = 1'b0;
  logic [1:0]           slot_full = '0;
  config_t              slot_config [0:1];
  logic [FLAT_BITS-1:0] slot_flat [0:1];
  logic [15:0]          slot_number [0:1];
  logic [1:0]           slot_release;
  logic                 stats_wr_en = 1'b0;
  logic                 stats_wr_slot = 1'b0;
  logic [7:0]           stats_wr_addr = '0;
  logic [127:0]         stats_wr_data = '0;
  logic                 stats_rd_en;
  logic                 stats_rd_slot;
  logic [7:0]           stats_rd_addr;
  logic [127:0]         stats_rd_data;

  logic                 walk_start;
  config_t              walk_config;
  logic [15:0]          walk_number;
  logic                 walk_ready;
  logic                 walk_done;
  logic                 emit_start;
  logic                 emit_idle;
  logic                 emit_done;
  logic                 leaf_valid;
  logic [7:0]           leaf_index;
  logic [19:0]          leaf_satd;
  logic [2:0]           leaf_candidate;
  logic [8:0]           leaf_count;
  logic                 state_valid;
  logic                 state_ready;
  logic [3:0]           state_x;
  logic [3:0]           state_y;
  logic [2:0]           state_log_width;
  logic [2:0]           state_log_height;
  logic                 state_quad;
  logic [5:1]           state_splits;
  logic                 state_flat;
  record_t              root_record;
  logic [23:0]          root_cost;
  logic [7:0]           emit_rd_en;
  logic [7:0][7:0]      emit_rd_address;
  logic [7:0][31:0]     bank_rd_data;
  logic                 tree_valid;
  logic                 tree_ready = 1'b1;
  logic [63:0]          tree_data;
  logic                 tree_first;
  logic                 tree_last;
  logic                 tree_done;

  stats_memory u_stats_memory (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stats_wr_en   (stats_wr_en),
    .stats_wr_slot (stats_wr_slot),
    .stats_wr_addr (stats_wr_addr),
    .stats_wr_data (stats_wr_data),
    .stats_rd_en   (stats_rd_en),
    .stats_rd_slot (stats_rd_slot),
    .stats_rd_addr (stats_rd_addr),
    .stats_rd_data (stats_rd_data)
  );

  tree_walker u_tree_walker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_full        (slot_full),
    .slot_config      (slot_config),
    .slot_flat        (slot_flat),
    .slot_number      (slot_number),
    .slot_release     (slot_release),
    .stats_rd_en      (stats_rd_en),
    .stats_rd_slot    (stats_rd_slot),
    .stats_rd_addr    (stats_rd_addr),
    .stats_rd_data    (stats_rd_data),
    .walk_start       (walk_start),
    .walk_config      (walk_config),
    .walk_number      (walk_number),
    .walk_ready       (walk_ready),
    .walk_done        (walk_done),
    .emit_start       (emit_start),
    .emit_idle        (emit_idle),
    .emit_done        (emit_done),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .leaf_satd        (leaf_satd),
    .leaf_candidate   (leaf_candidate),
    .leaf_count       (leaf_count),
    .state_valid      (state_valid),
    .state_ready      (state_ready),
    .state_x          (state_x),
    .state_y          (state_y),
    .state_log_width  (state_log_width),
    .state_log_height (state_log_height),
    .state_quad       (state_quad),
    .state_splits     (state_splits),
    .state_flat       (state_flat)
  );

  split_evaluator u_split_evaluator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .walk_start       (walk_start),
    .walk_config      (walk_config),
    .walk_ready       (walk_ready),
    .walk_done        (walk_done),
    .root_record      (root_record),
    .root_cost        (root_cost),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .leaf_satd        (leaf_satd),
    .leaf_candidate   (leaf_candidate),
    .leaf_count       (leaf_count),
    .state_valid      (state_valid),
    .state_ready      (state_ready),
    .state_x          (state_x),
    .state_y          (state_y),
    .state_log_width  (state_log_width),
    .state_log_height (state_log_height),
    .state_quad       (state_quad),
    .state_splits     (state_splits),
    .state_flat       (state_flat),
    .emit_rd_en       (emit_rd_en),
    .emit_rd_address  (emit_rd_address),
    .bank_rd_data     (bank_rd_data)
  );

  tree_output u_tree_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .emit_start      (emit_start),
    .emit_number     (walk_number),
    .root_code       (root_record.code),
    .root_cost       (root_cost),
    .emit_idle       (emit_idle),
    .emit_done       (emit_done),
    .emit_rd_en      (emit_rd_en),
    .emit_rd_address (emit_rd_address),
    .bank_rd_data    (bank_rd_data),
    .tree_valid      (tree_valid),
    .tree_ready      (tree_ready),
    .tree_data       (tree_data),
    .tree_first      (tree_first),
    .tree_last       (tree_last),
    .tree_done       (tree_done)
  );

  always #0.4715 clk = !clk;

  // CTUs from the cycle model
  int            ctu_count = 0;
  string         ctu_name [MAX_CTUS];
  config_t       ctu_config [MAX_CTUS];
  logic [FLAT_BITS-1:0] ctu_flat [MAX_CTUS];
  logic [127:0]  ctu_word [MAX_CTUS][256];
  int            ctu_beats [MAX_CTUS];
  logic [65:0]   ctu_beat [MAX_CTUS][MAX_BEATS];

  int failures = 0;
  int cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("error: %s", message);
  endfunction

  task automatic read_ctus(string path);
    int file, code, number, value;
    string word;
    logic [127:0] data;
    logic [63:0] beat;
    int first, last;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) break;
      case (word)
        "#": code = $fgets(word, file);
        "ctu": begin
          code = $fscanf(file, "%s", ctu_name[ctu_count]);
          ctu_config[ctu_count] = '0;
          ctu_beats[ctu_count] = 0;
          ctu_count++;
        end
        "early_term": begin code = $fscanf(file, "%d", value); ctu_config[ctu_count - 1].early_term = 1'(value); end
        "lambda": begin code = $fscanf(file, "%d", value); ctu_config[ctu_count - 1].lambda = 16'(value); end
        "rate": begin
          for (int r = 0; r < 6; r++) begin
            code = $fscanf(file, "%d", value);
            ctu_config[ctu_count - 1].rate[r] = 8'(value);
          end
        end
        "penalty_shift": begin code = $fscanf(file, "%d", value); ctu_config[ctu_count - 1].penalty_shift = 5'(value); end
        "depth": begin
          code = $fscanf(file, "%d", value);
          ctu_config[ctu_count - 1].qt_min = 8'(value);
          code = $fscanf(file, "%d", value);
          ctu_config[ctu_count - 1].bt_min = 8'(value);
          code = $fscanf(file, "%d", value);
          ctu_config[ctu_count - 1].tt_min = 8'(value);
        end
        "flat": code = $fscanf(file, "%h", ctu_flat[ctu_count - 1]);
        "word": begin
          code = $fscanf(file, "%d %h", number, data);
          ctu_word[ctu_count - 1][number] = data;
        end
        "beat": begin
          code = $fscanf(file, "%d %d %h", first, last, beat);
          ctu_beat[ctu_count - 1][ctu_beats[ctu_count - 1]] = {1'(first), 1'(last), beat};
          ctu_beats[ctu_count - 1]++;
        end
        default: begin
          fail($sformatf("%s: word '%s' not understood", path, word));
          break;
        end
      endcase
    end
    $fclose(file);
  endtask

  // producer side: statistics words, then the slot
  task automatic fill_slot(int k);
    int s;
    s = k % 2;
    while (slot_full[s]) @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      stats_wr_en = 1'b1;
      stats_wr_slot = 1'(s);
      stats_wr_addr = 8'(i);
      stats_wr_data = ctu_word[k][i];
    end
    @(negedge clk);
    stats_wr_en = 1'b0;
    slot_config[s] = ctu_config[k];
    slot_flat[s] = ctu_flat[k];
    slot_number[s] = 16'(k);
    slot_full[s] = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 2; s++)
      if (slot_release[s]) slot_full[s] <= 1'b0;
  end

  // per state: window entry, effective issue, record written, contention
  typedef logic [14:0] key_t;

  int  walk_origin = 0;
  int  walk_ctu = 0;
  int  entered [KEYS];
  int  issued [KEYS];
  int  written [KEYS];
  bit  late [KEYS];
  int  other_issue [KEYS];
  int  bank_wait [KEYS];
  int  slack_left [KEYS];
  int  lag_worst = -100;
  int  parents = 0;

  function automatic key_t key_of(logic [3:0] x, logic [3:0] y, logic [2:0] log_width, logic [2:0] log_height,
                                  logic quad);
    return {x, y, log_width, log_height, quad};
  endfunction

  function automatic bit fits(int w, int h);
    return w >= 8 && h >= 8 && w <= 4 * h && h <= 4 * w;
  endfunction

  // walked children of a state larger than 8x8, returned as keys with their count
  function automatic int walked_kids(key_t parent, logic [5:1] splits, output key_t kids [14]);
    int x, y, w, h, q, count;
    logic [5:1] options;
    key_t kid;
    x = 8 * int'(parent[14:11]);
    y = 8 * int'(parent[10:7]);
    w = 1 << parent[6:4];
    h = 1 << parent[3:1];
    q = int'(parent[0]);
    options = splits;
    options[q ? 1 : (h > w ? 2 : 3)] = 1'b1;
    count = 0;
    for (int o = 1; o <= 5; o++) begin
      int kx [4], ky [4], kw [4], kh [4], n;
      bit ok;
      if (!options[o]) continue;
      case (o)
        1: begin
          n = 4;
          for (int i = 0; i < 4; i++) begin
            kx[i] = x + (i % 2) * w / 2; ky[i] = y + (i / 2) * h / 2; kw[i] = w / 2; kh[i] = h / 2;
          end
        end
        2: begin n = 2; for (int i = 0; i < 2; i++) begin kx[i] = x; ky[i] = y + i * h / 2; kw[i] = w; kh[i] = h / 2; end end
        3: begin n = 2; for (int i = 0; i < 2; i++) begin kx[i] = x + i * w / 2; ky[i] = y; kw[i] = w / 2; kh[i] = h; end end
        4: begin
          n = 3;
          kx = '{x, x, x, 0}; ky = '{y, y + h / 4, y + 3 * h / 4, 0}; kw = '{w, w, w, 0}; kh = '{h / 4, h / 2, h / 4, 0};
        end
        default: begin
          n = 3;
          kx = '{x, x + w / 4, x + 3 * w / 4, 0}; ky = '{y, y, y, 0}; kw = '{w / 4, w / 2, w / 4, 0}; kh = '{h, h, h, 0};
        end
      endcase
      ok = 1'b1;
      for (int i = 0; i < n; i++) ok = ok && fits(kw[i], kh[i]);
      if (!ok) continue;
      for (int i = 0; i < n; i++) begin
        bit seen;
        if (kw[i] == 8 && kh[i] == 8) continue;
        kid = {4'(kx[i] / 8), 4'(ky[i] / 8), 3'($clog2(kw[i])), 3'($clog2(kh[i])), 1'(o == 1)};
        seen = 1'b0;
        for (int j = 0; j < count; j++) seen = seen || kids[j] == kid;
        if (!seen) kids[count++] = kid;
      end
    end
    return count;
  endfunction

  // last child written, or NEVER while a child has not issued
  function automatic int last_child_write(key_t parent, logic [5:1] splits);
    key_t kids [14];
    int count, last;
    count = walked_kids(parent, splits, kids);
    last = -NEVER;
    for (int i = 0; i < count; i++) begin
      if (issued[kids[i]] == NEVER) return NEVER;
      if (issued[kids[i]] + 8 > last) last = issued[kids[i]] + 8;
    end
    return last;
  endfunction

  function automatic bit arrives_late(key_t parent, logic [5:1] splits, int now);
    key_t kids [14];
    int count;
    count = walked_kids(parent, splits, kids);
    for (int i = 0; i < count; i++)
      if (issued[kids[i]] == NEVER || issued[kids[i]] > now - 3) return 1'b0;
    return 1'b1;
  endfunction

  logic [5:1] splits_of [KEYS];

  // sampled mid-cycle, when the cycle's values have settled
  always @(negedge clk) begin
    int now;
    key_t key;
    now = cycle - walk_origin;
    if (!rst) begin
      if (walk_start) begin
        walk_origin = cycle;
        for (int k = 0; k < KEYS; k++) begin
          entered[k] = NEVER;
          issued[k] = NEVER;
          written[k] = NEVER;
          other_issue[k] = 0;
          bank_wait[k] = 0;
          slack_left[k] = -1;
        end
      end

      for (int j = 0; j < 8; j++) begin
        if (u_split_evaluator.slot_valid[j] && u_split_evaluator.ready[j]) begin
          key = key_of(u_split_evaluator.slot_state[j].node.x, u_split_evaluator.slot_state[j].node.y,
                       u_split_evaluator.slot_state[j].node.log_width, u_split_evaluator.slot_state[j].node.log_height,
                       u_split_evaluator.slot_state[j].node.quad);
          if (u_split_evaluator.issue_new && !u_split_evaluator.pick[j]
              && (late[key] || now > last_child_write(key, splits_of[key])))
            other_issue[key]++;
          if ((u_split_evaluator.second_pending && !u_split_evaluator.second_slot[j])
              || (u_split_evaluator.issue_new && u_split_evaluator.double && u_split_evaluator.pick[j])
              || u_split_evaluator.hold)
            bank_wait[key]++;
        end
        if (u_split_evaluator.freed[j]) begin
          key = key_of(u_split_evaluator.slot_state[j].node.x, u_split_evaluator.slot_state[j].node.y,
                       u_split_evaluator.slot_state[j].node.log_width, u_split_evaluator.slot_state[j].node.log_height,
                       u_split_evaluator.slot_state[j].node.quad);
          issued[key] = now;
          slack_left[key] = int'(u_split_evaluator.slack[j]);
        end
      end

      if (u_split_evaluator.enter) begin
        key = key_of(state_x, state_y, state_log_width, state_log_height, state_quad);
        entered[key] = now;
        splits_of[key] = state_splits;
        late[key] = arrives_late(key, state_splits, now);
      end

      if (u_split_evaluator.m_valid) begin
        key = key_of(u_split_evaluator.m_state.x, u_split_evaluator.m_state.y, u_split_evaluator.m_state.log_width,
                     u_split_evaluator.m_state.log_height, u_split_evaluator.m_state.quad);
        written[key] = now + 1;
      end
    end
  end

  // walk and emission figures, then the lag of every parent in issue order
  int walk_cycles [MAX_CTUS];
  int emit_origin = 0;

  always @(posedge clk) begin
    if (!rst && emit_start) begin
      walk_cycles[walk_ctu] = cycle - walk_origin;
      emit_origin = cycle;
      report_parents(walk_ctu);
    end
  end

  task automatic report_parents(int k);
    int order [$];
    int start, lag, lag_rtl;
    for (int key = 0; key < KEYS; key++)
      if (issued[key] != NEVER) order.push_back(key);
    order.sort() with (issued[item]);
    foreach (order[n]) begin
      key_t key;
      key = key_t'(order[n]);
      start = late[key] ? entered[key] + 3 : last_child_write(key, splits_of[key]);
      lag = written[key] - start - other_issue[key] - bank_wait[key];
      lag_rtl = 14 - slack_left[key];
      if (written[key] == NEVER) fail($sformatf("CTU %0d: record of state %h issued and never written", k, key));
      if (lag != lag_rtl)
        fail($sformatf("CTU %0d: state %h lag %0d, but the RTL's slack gives %0d", k, key, lag, lag_rtl));
      if (lag > lag_worst) lag_worst = lag;
      parents++;
      $display("parent %s %0d %0d %0d %0d %0d %s %0d", ctu_name[k], 8 * int'(key[14:11]), 8 * int'(key[10:7]),
               1 << key[6:4], 1 << key[3:1], int'(key[0]), late[key] ? "late" : "waiting", lag);
    end
  endtask

  // tree beats against the model's
  int beat_position = 0;
  int tree_ctu = 0;

  always @(posedge clk) begin
    if (!rst && tree_valid && tree_ready) begin
      if (beat_position >= ctu_beats[tree_ctu])
        fail($sformatf("%s: beat %0d %h beyond the model's %0d beats", ctu_name[tree_ctu], beat_position, tree_data,
                       ctu_beats[tree_ctu]));
      else if (ctu_beat[tree_ctu][beat_position] != {tree_first, tree_last, tree_data})
        fail($sformatf("%s: beat %0d is first %b last %b %h, model first %b last %b %h", ctu_name[tree_ctu], beat_position,
                       tree_first, tree_last, tree_data, ctu_beat[tree_ctu][beat_position][65],
                       ctu_beat[tree_ctu][beat_position][64], ctu_beat[tree_ctu][beat_position][63:0]));
      if (tree_last) begin
        if (beat_position + 1 != ctu_beats[tree_ctu])
          fail($sformatf("%s: %0d beats, model %0d", ctu_name[tree_ctu], beat_position + 1, ctu_beats[tree_ctu]));
        $display("ctu %s walk %0d emission %0d beats %0d", ctu_name[tree_ctu], walk_cycles[tree_ctu],
                 cycle - emit_origin + 1, beat_position + 1);
        beat_position = 0;
        tree_ctu++;
        walk_ctu++;
      end else beat_position++;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("ctus=%s", path)) path = "build/bench_dev/backend/ctus.txt";
    read_ctus(path);
    if (ctu_count == 0) fail("no CTU to run");
    repeat (10) @(negedge clk);
    rst = 1'b0;
    fork
      for (int k = 0; k < ctu_count; k++) fill_slot(k);
    join_none
    fork
      wait (tree_ctu == ctu_count);
      begin
        repeat (20000 * ctu_count) @(posedge clk);
        fail("watchdog: trees not complete");
      end
    join_any
    disable fork;
    $display("parents %0d, largest lag without contention %0d", parents, lag_worst);
    if (failures == 0) $display("BACKEND PASS");
    else $display("BACKEND FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
