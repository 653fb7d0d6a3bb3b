module sample_input #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    orig_valid,
  output logic                    orig_ready,
  input  logic [639:0]            orig_data,
  input  logic                    orig_first,
  input  logic [7:0]              orig_ctu,
  input  logic                    pred_valid,
  output logic                    pred_ready,
  input  logic [639:0]            pred_data,
  input  logic                    pred_first,
  input  logic                    pred_last,
  input  logic [7:0]              pred_ctu,
  input  logic [1:0]              slot_release,
  output logic                    ctu_start,
  output logic [15:0]             ctu_start_number,
  output logic                    stream_error,
  output logic [LANES-1:0]        unit_valid,
  output logic [LANES-1:0][159:0] unit_orig,
  output logic [LANES-1:0][159:0] unit_pred,
  output logic [LANES-1:0][1:0]   unit_quadrant,
  output logic [LANES-1:0][159:0] stats_orig,
  output logic [LANES-1:0][39:0]  stats_right,
  output logic [LANES-1:0][39:0]  stats_below,
  output logic [LANES-1:0][1:0]   stats_quadrant,
  output logic [LANES-1:0][2:0]   unit_candidate,
  output logic [LANES-1:0][7:0]   unit_original,
  output logic [LANES-1:0]        unit_last,
  output logic [LANES-1:0]        unit_slot
);

  // three lanes can straddle two beats of each stream in one cycle, so they need a third entry
  // to keep the registered ready high
  localparam int DEPTH = (LANES == 3) ? 3 : 2;

  // original queue, entry 0 is the oldest
  logic [639:0]     orig_entry [DEPTH];
  logic [7:0]       orig_entry_index [DEPTH];
  logic             orig_entry_slot [DEPTH];
  logic [1:0]       orig_count;
  logic [1:0]       orig_count_next;
  logic [1:0]       orig_target;
  logic [DEPTH-1:0] orig_load;
  logic [DEPTH-1:0] orig_clk;
  logic             orig_ready_reg;
  logic             orig_ready_next;
  logic             orig_fire;
  logic             orig_pop;

  // candidate queue
  logic [639:0]     pred_entry [DEPTH];
  logic [2:0]       pred_entry_candidate [DEPTH];
  logic             pred_entry_last [DEPTH];
  logic [7:0]       pred_entry_original [DEPTH];
  logic [1:0]       pred_count;
  logic [1:0]       pred_count_next;
  logic [1:0]       pred_target;
  logic [DEPTH-1:0] pred_load;
  logic [DEPTH-1:0] pred_clk;
  logic             pred_ready_reg;
  logic             pred_ready_next;
  logic             pred_fire;
  logic             pred_pop;

  // stream position
  logic       orig_aligned;
  logic       orig_aligned_next;
  logic [7:0] orig_position;
  logic [7:0] orig_position_next;
  logic       orig_starts;
  logic       orig_keep;
  logic       orig_begin;
  logic       orig_error;
  logic       ctu_started;
  logic       next_slot;
  logic       next_slot_next;
  logic [7:0] expected_tag;
  logic       ctu_open;
  logic       ctu_open_next;
  logic [1:0] slot_busy;
  logic [1:0] slot_busy_next;
  logic       pred_aligned;
  logic       pred_aligned_next;
  logic [7:0] pred_original;
  logic [7:0] pred_original_next;
  logic [2:0] pred_candidate;
  logic [2:0] pred_candidate_next;
  logic       pred_starts;
  logic       pred_keep;
  logic       pred_group_end;
  logic       pred_error;
  logic       clk_number;

  // feeder
  logic [1:0]       phase;
  logic [1:0]       phase_next;
  logic [2:0]       phase_sum;
  logic [3:0]       available;
  logic [1:0]       issue;
  logic [LANES-1:0] lane_on;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] stats_clk;

  logic [159:0] next_orig [LANES];
  logic [159:0] next_pred [LANES];
  logic [39:0]  next_right [LANES];
  logic [39:0]  next_below [LANES];
  logic [1:0]   next_quadrant [LANES];
  logic [2:0]   next_candidate [LANES];
  logic [7:0]   next_original [LANES];
  logic         next_last [LANES];
  logic         next_slot_tag [LANES];
  logic [7:0]   next_pred_original [LANES];

  function automatic logic [159:0] quadrant_of(input logic [639:0] block, input logic [1:0] quadrant);
    logic [159:0] part [4];
    for (int u = 0; u < 4; u++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          part[u][10*(4*r+c) +: 10] = block[10*(8*(4*(u/2)+r) + 4*(u%2) + c) +: 10];
        end
      end
    end
    return part[quadrant];
  endfunction

  // column 4 beside a left quadrant
  function automatic logic [39:0] right_of(input logic [639:0] block, input logic lower);
    logic [39:0] part [2];
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < 4; r++) begin
        part[h][10*r +: 10] = block[10*(8*(4*h+r) + 4) +: 10];
      end
    end
    return part[lower];
  endfunction

  // row 4 below an upper quadrant
  function automatic logic [39:0] below_of(input logic [639:0] block, input logic rightward);
    logic [39:0] part [2];
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) begin
        part[h][10*c +: 10] = block[10*(8*4 + 4*h + c) +: 10];
      end
    end
    return part[rightward];
  endfunction

  assign orig_ready = orig_ready_reg && !rst;
  assign pred_ready = pred_ready_reg && !rst;
  assign orig_fire  = orig_valid && orig_ready;
  assign pred_fire  = pred_valid && pred_ready;

  // marks and positions
  always_comb begin
    orig_starts = !orig_aligned || (orig_position == 8'd0);
    orig_keep   = orig_fire && (orig_aligned || orig_first);
    orig_begin  = orig_keep && orig_starts;
    orig_error  = orig_fire && orig_aligned && (orig_first != (orig_position == 8'd0));

    pred_starts    = !pred_aligned || (pred_original == 8'd0 && pred_candidate == 3'd0);
    pred_keep      = pred_fire && (pred_aligned || (pred_first && pred_ctu == expected_tag));
    pred_group_end = pred_last || (pred_candidate == 3'd7);
    pred_error     = pred_fire && pred_aligned
                     && ((pred_first != pred_starts)
                         || (pred_starts && pred_ctu != expected_tag)
                         || (pred_candidate == 3'd7 && !pred_last));
  end

  // unit feeder: LANES units of the candidate stream in order, from the two oldest beats
  always_comb begin
    logic head_ready;
    logic second_ready;
    head_ready   = (pred_count != 2'd0) && (orig_count != 2'd0);
    second_ready = (pred_count >= 2'd2) && (!pred_entry_last[0] || orig_count >= 2'd2);
    available    = head_ready ? 4'd4 - 4'(phase) : 4'd0;
    if (LANES == 3 && head_ready && second_ready) begin
      available = available + 4'd4;
    end
    issue      = (available < 4'(LANES)) ? available[1:0] : 2'(LANES);
    phase_sum  = 3'(phase) + 3'(issue);
    pred_pop   = phase_sum[2];
    orig_pop   = pred_pop && pred_entry_last[0];
    phase_next = phase_sum[1:0];
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [2:0]   unit_index;
      logic         beat;
      logic         orig_select;
      logic [639:0] orig_source;
      logic [639:0] pred_source;
      unit_index  = 3'(phase) + 3'(j);
      beat        = unit_index[2];
      orig_select = beat && pred_entry_last[0];
      orig_source = orig_select ? orig_entry[1] : orig_entry[0];
      pred_source = beat ? pred_entry[1] : pred_entry[0];
      lane_on[j]            = 2'(j) < issue;
      next_orig[j]          = quadrant_of(orig_source, unit_index[1:0]);
      next_pred[j]          = quadrant_of(pred_source, unit_index[1:0]);
      next_right[j]         = right_of(orig_source, unit_index[1]);
      next_below[j]         = below_of(orig_source, unit_index[0]);
      next_quadrant[j]      = unit_index[1:0];
      next_candidate[j]     = beat ? pred_entry_candidate[1] : pred_entry_candidate[0];
      next_last[j]          = beat ? pred_entry_last[1] : pred_entry_last[0];
      next_pred_original[j] = beat ? pred_entry_original[1] : pred_entry_original[0];
      next_original[j]      = orig_select ? orig_entry_index[1] : orig_entry_index[0];
      next_slot_tag[j]      = orig_select ? orig_entry_slot[1] : orig_entry_slot[0];
    end
  end

  // queue control
  always_comb begin
    orig_target     = orig_count - 2'(orig_pop);
    pred_target     = pred_count - 2'(pred_pop);
    orig_count_next = orig_count + 2'(orig_keep) - 2'(orig_pop);
    pred_count_next = pred_count + 2'(pred_keep) - 2'(pred_pop);
    for (int i = 0; i < DEPTH; i++) begin
      orig_load[i] = (orig_fire && orig_target == 2'(i)) || (orig_pop && 2'(i + 1) < orig_count);
      pred_load[i] = (pred_fire && pred_target == 2'(i)) || (pred_pop && 2'(i + 1) < pred_count);
    end
  end

  // next position and ready
  always_comb begin
    orig_aligned_next  = orig_aligned || orig_keep;
    orig_position_next = orig_position + 8'(orig_keep);
    next_slot_next     = next_slot ^ orig_begin;
    slot_busy_next     = slot_busy & ~slot_release;
    if (orig_begin) begin
      slot_busy_next[next_slot] = 1'b1;
    end
    orig_ready_next = (orig_count_next < 2'(DEPTH))
                      && !((!orig_aligned_next || orig_position_next == 8'd0) && slot_busy_next[next_slot_next]);

    pred_aligned_next   = pred_aligned || pred_keep;
    pred_original_next  = pred_original;
    pred_candidate_next = pred_candidate;
    if (pred_keep) begin
      pred_original_next  = pred_original + 8'(pred_group_end);
      pred_candidate_next = pred_group_end ? 3'd0 : pred_candidate + 3'd1;
    end
    ctu_open_next   = (ctu_open && !(pred_keep && pred_starts)) || orig_begin;
    pred_ready_next = (pred_count_next < 2'(DEPTH))
                      && (ctu_open_next
                          || (pred_aligned_next && (pred_original_next != 8'd0 || pred_candidate_next != 3'd0)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_ready_reg <= 1'b0;
      pred_ready_reg <= 1'b0;
      orig_count     <= '0;
      pred_count     <= '0;
      orig_aligned   <= 1'b0;
      orig_position  <= '0;
      pred_aligned   <= 1'b0;
      pred_original  <= '0;
      pred_candidate <= '0;
      ctu_started    <= 1'b0;
      next_slot      <= 1'b0;
      ctu_open       <= 1'b0;
      slot_busy      <= '0;
      ctu_start      <= 1'b0;
      stream_error   <= 1'b0;
      phase          <= '0;
      unit_valid     <= '0;
    end else begin
      orig_ready_reg <= orig_ready_next;
      pred_ready_reg <= pred_ready_next;
      orig_count     <= orig_count_next;
      pred_count     <= pred_count_next;
      orig_aligned   <= orig_aligned_next;
      orig_position  <= orig_position_next;
      pred_aligned   <= pred_aligned_next;
      pred_original  <= pred_original_next;
      pred_candidate <= pred_candidate_next;
      ctu_started    <= ctu_started || orig_begin;
      next_slot      <= next_slot_next;
      ctu_open       <= ctu_open_next;
      slot_busy      <= slot_busy_next;
      ctu_start      <= orig_begin;
      stream_error   <= orig_error || pred_error;
      phase          <= phase_next;
      unit_valid     <= lane_on;
    end
  end

  // tag of the CTU in progress, loaded with its original 0
  always_ff @(posedge clk) begin
    if (orig_begin) begin
      expected_tag <= orig_ctu;
    end
  end

  clock_gate u_gate_number (.clk(clk), .enable(orig_begin), .scan_en(scan_en), .gated_clk(clk_number));

  always_ff @(posedge clk_number) begin
    ctu_start_number <= ctu_started ? ctu_start_number + 16'd1 : 16'd0;
  end

  // queues; a beat is written whenever it is taken and counted only when kept, which keeps the
  // late-arriving marks away from the clock gate enables
  for (genvar i = 0; i < DEPTH; i++) begin : queue
    logic [639:0] orig_store;
    logic [7:0]   orig_store_index;
    logic         orig_store_slot;
    logic [639:0] pred_store;
    logic [2:0]   pred_store_candidate;
    logic         pred_store_last;
    logic [7:0]   pred_store_original;
    logic         orig_from_input;
    logic         pred_from_input;

    clock_gate u_gate_orig (.clk(clk), .enable(orig_load[i]), .scan_en(scan_en), .gated_clk(orig_clk[i]));
    clock_gate u_gate_pred (.clk(clk), .enable(pred_load[i]), .scan_en(scan_en), .gated_clk(pred_clk[i]));

    assign orig_from_input = (i == DEPTH - 1) || (orig_target == 2'(i));
    assign pred_from_input = (i == DEPTH - 1) || (pred_target == 2'(i));

    always_ff @(posedge orig_clk[i]) begin
      if (orig_from_input) begin
        orig_store       <= orig_data;
        orig_store_index <= orig_position;
        orig_store_slot  <= orig_starts ? next_slot : !next_slot;
      end else begin
        orig_store       <= orig_entry[(i+1) % DEPTH];
        orig_store_index <= orig_entry_index[(i+1) % DEPTH];
        orig_store_slot  <= orig_entry_slot[(i+1) % DEPTH];
      end
    end

    always_ff @(posedge pred_clk[i]) begin
      if (pred_from_input) begin
        pred_store           <= pred_data;
        pred_store_candidate <= pred_candidate;
        pred_store_last      <= pred_group_end;
        pred_store_original  <= pred_original;
      end else begin
        pred_store           <= pred_entry[(i+1) % DEPTH];
        pred_store_candidate <= pred_entry_candidate[(i+1) % DEPTH];
        pred_store_last      <= pred_entry_last[(i+1) % DEPTH];
        pred_store_original  <= pred_entry_original[(i+1) % DEPTH];
      end
    end

    assign orig_entry[i]           = orig_store;
    assign orig_entry_index[i]     = orig_store_index;
    assign orig_entry_slot[i]      = orig_store_slot;
    assign pred_entry[i]           = pred_store;
    assign pred_entry_candidate[i] = pred_store_candidate;
    assign pred_entry_last[i]      = pred_store_last;
    assign pred_entry_original[i]  = pred_store_original;
  end

  // unit registers
  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [159:0] orig_store;
    logic [159:0] pred_store;
    logic [1:0]   quadrant_store;
    logic [2:0]   candidate_store;
    logic [7:0]   original_store;
    logic         last_store;
    logic         slot_store;

    clock_gate u_gate_unit (.clk(clk), .enable(lane_on[j]), .scan_en(scan_en), .gated_clk(lane_clk[j]));

    always_ff @(posedge lane_clk[j]) begin
      orig_store      <= next_orig[j];
      pred_store      <= next_pred[j];
      quadrant_store  <= next_quadrant[j];
      candidate_store <= next_candidate[j];
      original_store  <= next_original[j];
      last_store      <= next_last[j];
      slot_store      <= next_slot_tag[j];
    end

    // The statistics lane takes a unit only for the last candidate of its original, so it reads a copy that
    // loads then alone. Its squarers and steps would otherwise follow the unit registers on every candidate.
    logic [159:0] stats_orig_store;
    logic [39:0]  right_store;
    logic [39:0]  below_store;
    logic [1:0]   stats_quadrant_store;

    clock_gate u_gate_stats (.clk(clk), .enable(lane_on[j] && next_last[j]), .scan_en(scan_en),
                             .gated_clk(stats_clk[j]));

    always_ff @(posedge stats_clk[j]) begin
      stats_orig_store     <= next_orig[j];
      right_store          <= next_right[j];
      below_store          <= next_below[j];
      stats_quadrant_store <= next_quadrant[j];
    end

    assign unit_orig[j]      = orig_store;
    assign unit_pred[j]      = pred_store;
    assign unit_quadrant[j]  = quadrant_store;
    assign unit_candidate[j] = candidate_store;
    assign unit_original[j]  = original_store;
    assign unit_last[j]      = last_store;
    assign unit_slot[j]      = slot_store;
    assign stats_orig[j]     = stats_orig_store;
    assign stats_right[j]    = right_store;
    assign stats_below[j]    = below_store;
    assign stats_quadrant[j] = stats_quadrant_store;
  end

  // what each statistics copy held at the last edge, and whether it was to load there
  logic [LANES-1:0][241:0] stats_held;
  logic [LANES-1:0]        stats_loaded;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      stats_held[j]   <= {stats_orig[j], stats_right[j], stats_below[j], stats_quadrant[j]};
      stats_loaded[j] <= (lane_on[j] && next_last[j]) || scan_en;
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
      assert (!orig_fire || orig_target < 2'(DEPTH))
      else $error("sample_input: original queue overrun");
      assert (!pred_fire || pred_target < 2'(DEPTH))
      else $error("sample_input: candidate queue overrun");
      assert (!(orig_begin && ctu_open && !(pred_keep && pred_starts)))
      else $error("sample_input: second CTU opened before the candidates of the first");
      assert (LANES != 2 || !phase[0])
      else $error("sample_input: odd phase with two lanes");
      for (int j = 0; j < LANES; j++) begin
        assert (!lane_on[j] || next_pred_original[j] == next_original[j])
        else $error("sample_input: lane %0d pairs candidate of original %0d with original %0d",
                    j, next_pred_original[j], next_original[j]);
        assert (!(unit_valid[j] && unit_last[j])
                || (stats_orig[j] == unit_orig[j] && stats_quadrant[j] == unit_quadrant[j]))
        else $error("sample_input: lane %0d statistics copy differs from the unit it is taken with", j);
        assert (stats_loaded[j] || {stats_orig[j], stats_right[j], stats_below[j], stats_quadrant[j]} == stats_held[j])
        else $error("sample_input: lane %0d statistics copy changed without a load", j);
      end
    end
  end

endmodule
