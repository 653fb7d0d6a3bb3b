module arno_sda
  import sda_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [639:0] orig_data,
  input  logic         orig_first,
  input  logic [7:0]   orig_ctu,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [639:0] pred_data,
  input  logic         pred_first,
  input  logic         pred_last,
  input  logic [7:0]   pred_ctu,

  output logic         tree_valid,
  input  logic         tree_ready,
  output logic [63:0]  tree_data,
  output logic         tree_first,
  output logic         tree_last,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched into the placed database
  assign scan_out = '0;

  // resets
  logic rst;
  logic cfg_rst;
  logic clk_reset_seen;

  reset_synchronizer u_reset_synchronizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_synchronizer u_cfg_reset_synchronizer (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // rst_n seen from cfg_clk, for the register port
  reset_synchronizer u_port_reset_synchronizer (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (clk_reset_seen)
  );

  // register port and file
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  config_t     live_config;
  logic        ctu_start;
  logic [15:0] ctu_start_number;
  logic        stream_error;
  logic        tree_done;

  register_port u_register_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .clk_reset       (clk_reset_seen),
    .clk_reset_n     (rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  register_file u_register_file (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .ctu_start        (ctu_start),
    .ctu_start_number (ctu_start_number),
    .stream_error     (stream_error),
    .tree_done        (tree_done),
    .live_config      (live_config)
  );

  // front end: stream input, lanes, statistics
  logic [1:0]           slot_full;
  config_t              slot_config [0:1];
  logic [FLAT_BITS-1:0] slot_flat [0:1];
  logic [15:0]          slot_number [0:1];
  logic [1:0]           slot_release;
  logic                 stats_rd_en;
  logic                 stats_rd_slot;
  logic [7:0]           stats_rd_addr;
  logic [127:0]         stats_rd_data;

  logic [LANES-1:0]        unit_valid;
  logic [LANES-1:0][159:0] unit_orig;
  logic [LANES-1:0][159:0] unit_pred;
  logic [LANES-1:0][159:0] stats_orig;
  logic [LANES-1:0][39:0]  stats_right;
  logic [LANES-1:0][39:0]  stats_below;
  logic [LANES-1:0][1:0]   stats_quadrant;
  logic [LANES-1:0][1:0]   unit_quadrant;
  logic [LANES-1:0][2:0]   unit_candidate;
  logic [LANES-1:0][7:0]   unit_original;
  logic [LANES-1:0]        unit_last;
  logic [LANES-1:0]        unit_slot;

  logic [LANES-1:0]        cost_valid;
  logic [LANES-1:0][14:0]  cost_satd;
  logic [LANES-1:0][1:0]   cost_quadrant;
  logic [LANES-1:0][2:0]   cost_candidate;
  logic [LANES-1:0][7:0]   cost_original;
  logic [LANES-1:0]        cost_last;
  logic [LANES-1:0]        cost_slot;

  logic [LANES-1:0]        stat_valid;
  logic [LANES-1:0][13:0]  stat_sum;
  logic [LANES-1:0][23:0]  stat_squares;
  logic [LANES-1:0][13:0]  stat_grad_h;
  logic [LANES-1:0][13:0]  stat_grad_v;
  logic [LANES-1:0][1:0]   stat_quadrant;
  logic [LANES-1:0][7:0]   stat_original;
  logic [LANES-1:0]        stat_slot;

  logic                    choice_valid;
  logic [16:0]             choice_satd;
  logic [2:0]              choice_candidate;
  logic [7:0]              choice_original;
  logic                    choice_slot;

  logic                    stats_wr_en;
  logic                    stats_wr_slot;
  logic [7:0]              stats_wr_addr;
  logic [127:0]            stats_wr_data;

  sample_input #(.LANES(LANES)) u_sample_input (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .orig_valid       (orig_valid),
    .orig_ready       (orig_ready),
    .orig_data        (orig_data),
    .orig_first       (orig_first),
    .orig_ctu         (orig_ctu),
    .pred_valid       (pred_valid),
    .pred_ready       (pred_ready),
    .pred_data        (pred_data),
    .pred_first       (pred_first),
    .pred_last        (pred_last),
    .pred_ctu         (pred_ctu),
    .slot_release     (slot_release),
    .ctu_start        (ctu_start),
    .ctu_start_number (ctu_start_number),
    .stream_error     (stream_error),
    .unit_valid       (unit_valid),
    .unit_orig        (unit_orig),
    .unit_pred        (unit_pred),
    .unit_quadrant    (unit_quadrant),
    .stats_orig       (stats_orig),
    .stats_right      (stats_right),
    .stats_below      (stats_below),
    .stats_quadrant   (stats_quadrant),
    .unit_candidate   (unit_candidate),
    .unit_original    (unit_original),
    .unit_last        (unit_last),
    .unit_slot        (unit_slot)
  );

  for (genvar j = 0; j < LANES; j++) begin : lane
    satd_lane u_satd_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (unit_valid[j]),
      .in_orig       (unit_orig[j]),
      .in_pred       (unit_pred[j]),
      .in_quadrant   (unit_quadrant[j]),
      .in_candidate  (unit_candidate[j]),
      .in_original   (unit_original[j]),
      .in_last       (unit_last[j]),
      .in_slot       (unit_slot[j]),
      .out_valid     (cost_valid[j]),
      .out_satd      (cost_satd[j]),
      .out_quadrant  (cost_quadrant[j]),
      .out_candidate (cost_candidate[j]),
      .out_original  (cost_original[j]),
      .out_last      (cost_last[j]),
      .out_slot      (cost_slot[j])
    );

    stats_lane u_stats_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (unit_valid[j] && unit_last[j]),
      .in_samples   (stats_orig[j]),
      .in_right     (stats_right[j]),
      .in_below     (stats_below[j]),
      .in_quadrant  (stats_quadrant[j]),
      .in_original  (unit_original[j]),
      .in_slot      (unit_slot[j]),
      .out_valid    (stat_valid[j]),
      .out_sum      (stat_sum[j]),
      .out_squares  (stat_squares[j]),
      .out_grad_h   (stat_grad_h[j]),
      .out_grad_v   (stat_grad_v[j]),
      .out_quadrant (stat_quadrant[j]),
      .out_original (stat_original[j]),
      .out_slot     (stat_slot[j])
    );
  end

  candidate_select #(.LANES(LANES)) u_candidate_select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cost_valid       (cost_valid),
    .cost_satd        (cost_satd),
    .cost_quadrant    (cost_quadrant),
    .cost_candidate   (cost_candidate),
    .cost_original    (cost_original),
    .cost_last        (cost_last),
    .cost_slot        (cost_slot),
    .choice_valid     (choice_valid),
    .choice_satd      (choice_satd),
    .choice_candidate (choice_candidate),
    .choice_original  (choice_original),
    .choice_slot      (choice_slot)
  );

  stats_pack #(.LANES(LANES)) u_stats_pack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stat_valid       (stat_valid),
    .stat_sum         (stat_sum),
    .stat_squares     (stat_squares),
    .stat_grad_h      (stat_grad_h),
    .stat_grad_v      (stat_grad_v),
    .stat_quadrant    (stat_quadrant),
    .stat_original    (stat_original),
    .stat_slot        (stat_slot),
    .choice_valid     (choice_valid),
    .choice_satd      (choice_satd),
    .choice_candidate (choice_candidate),
    .choice_original  (choice_original),
    .choice_slot      (choice_slot),
    .ctu_start        (ctu_start),
    .ctu_start_number (ctu_start_number),
    .live_config      (live_config),
    .slot_release     (slot_release),
    .slot_full        (slot_full),
    .slot_config      (slot_config),
    .slot_flat        (slot_flat),
    .slot_number      (slot_number),
    .stats_wr_en      (stats_wr_en),
    .stats_wr_slot    (stats_wr_slot),
    .stats_wr_addr    (stats_wr_addr),
    .stats_wr_data    (stats_wr_data)
  );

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


  // back end: walker, evaluator, cost banks, tree output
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
endmodule
