package sda_pkg;

  localparam int COST_BITS = 24;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // split codes
  localparam logic [2:0] CODE_LEAF = 3'd0;
  localparam logic [2:0] CODE_QT   = 3'd1;
  localparam logic [2:0] CODE_BT_H = 3'd2;
  localparam logic [2:0] CODE_BT_V = 3'd3;
  localparam logic [2:0] CODE_TT_H = 3'd4;
  localparam logic [2:0] CODE_TT_V = 3'd5;
  localparam logic [2:0] CODE_END  = 3'd7;

  // rate index, in code order with the leaf first
  localparam int RATE_LEAF = 0;
  localparam int RATE_QT   = 1;
  localparam int RATE_BT_H = 2;
  localparam int RATE_BT_V = 3;
  localparam int RATE_TT_H = 4;
  localparam int RATE_TT_V = 5;

  // configuration slot, copied when a CTU's original 0 is taken
  typedef struct packed {
    logic        early_term;
    logic [15:0] lambda;
    logic [5:0][7:0] rate;
    logic [4:0]  penalty_shift;
    logic [7:0]  qt_min;
    logic [7:0]  bt_min;
    logic [7:0]  tt_min;
    logic [4:0][17:0] var_threshold;
    logic [4:0][11:0] grad_threshold;
  } config_t;

  // cost record
  typedef struct packed {
    logic        penalty;
    logic        uniform;
    logic [2:0]  candidate;
    logic [2:0]  code;
    logic [23:0] value;
  } record_t;

  // statistics word
  typedef struct packed {
    logic [29:0] zero;
    logic        flat;
    logic [15:0] grad_v;
    logic [15:0] grad_h;
    logic [25:0] sum_squares;
    logic [15:0] sum;
    logic [2:0]  candidate;
    logic [19:0] satd;
  } stats_word_t;

  localparam int FLAT_BITS = 341;

  // flat map index of the aligned square of side 8 << size at (x, y) in units of that side
  function automatic logic [8:0] flat_index(input logic [2:0] size, input logic [3:0] x, input logic [3:0] y);
    logic [7:0] z;
    z = {y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
    case (size)
      3'd0: flat_index = {1'b0, z};
      3'd1: flat_index = 9'd256 + {3'b0, z[5:0]};
      3'd2: flat_index = 9'd320 + {5'b0, z[3:0]};
      3'd3: flat_index = 9'd336 + {7'b0, z[1:0]};
      default: flat_index = 9'd340;
    endcase
  endfunction

endpackage
