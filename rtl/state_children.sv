module state_children (
  input  logic             [3:0] x,
  input  logic             [3:0] y,
  input  logic             [2:0] log_width,
  input  logic             [2:0] log_height,
  input  logic                   quad,
  output logic            [13:0] child_exist,
  output logic [13:0]      [3:0] child_x,
  output logic [13:0]      [3:0] child_y,
  output logic [13:0]      [2:0] child_log_width,
  output logic [13:0]      [2:0] child_log_height,
  output logic            [13:0] child_quad,
  output logic [13:0]      [2:0] child_bank,
  output logic [13:0]      [7:0] child_address
);

  function automatic logic fits(input logic [2:0] a, input logic [2:0] b);
    fits = a >= 3'd3 && b >= 3'd3 && (a > b ? a - b : b - a) <= 3'd2;
  endfunction

  logic [5:1] option_exist;
  logic [3:0] half_w;
  logic [3:0] half_h;
  logic [3:0] quarter_w;
  logic [3:0] quarter_h;

  always_comb begin
    half_w    = 4'd1 << (log_width - 3'd4);
    half_h    = 4'd1 << (log_height - 3'd4);
    quarter_w = 4'd1 << (log_width - 3'd5);
    quarter_h = 4'd1 << (log_height - 3'd5);

    option_exist[1] = quad && log_width == log_height && log_width >= 3'd4;
    option_exist[2] = log_height >= 3'd4 && fits(log_width, log_height - 3'd1);
    option_exist[3] = log_width >= 3'd4 && fits(log_width - 3'd1, log_height);
    option_exist[4] = log_height >= 3'd5 && fits(log_width, log_height - 3'd2) && fits(log_width, log_height - 3'd1);
    option_exist[5] = log_width >= 3'd5 && fits(log_width - 3'd2, log_height) && fits(log_width - 3'd1, log_height);
    child_exist = {{3{option_exist[5]}}, {3{option_exist[4]}}, {2{option_exist[3]}}, {2{option_exist[2]}},
                   {4{option_exist[1]}}};

    // quad split
    for (int k = 0; k < 4; k++) begin
      child_x[k]          = k[0] ? x + half_w : x;
      child_y[k]          = k[1] ? y + half_h : y;
      child_log_width[k]  = log_width - 3'd1;
      child_log_height[k] = log_height - 3'd1;
      child_quad[k]       = 1'b1;
    end

    // binary splits
    child_x[4]  = x;
    child_y[4]  = y;
    child_x[5]  = x;
    child_y[5]  = y + half_h;
    child_x[6]  = x;
    child_y[6]  = y;
    child_x[7]  = x + half_w;
    child_y[7]  = y;
    child_log_width[4]  = log_width;
    child_log_height[4] = log_height - 3'd1;
    child_log_width[5]  = log_width;
    child_log_height[5] = log_height - 3'd1;
    child_log_width[6]  = log_width - 3'd1;
    child_log_height[6] = log_height;
    child_log_width[7]  = log_width - 3'd1;
    child_log_height[7] = log_height;

    // ternary splits
    child_x[8]  = x;
    child_y[8]  = y;
    child_x[9]  = x;
    child_y[9]  = y + quarter_h;
    child_x[10] = x;
    child_y[10] = y + 4'd3 * quarter_h;
    child_x[11] = x;
    child_y[11] = y;
    child_x[12] = x + quarter_w;
    child_y[12] = y;
    child_x[13] = x + 4'd3 * quarter_w;
    child_y[13] = y;
    child_log_width[8]   = log_width;
    child_log_height[8]  = log_height - 3'd2;
    child_log_width[9]   = log_width;
    child_log_height[9]  = log_height - 3'd1;
    child_log_width[10]  = log_width;
    child_log_height[10] = log_height - 3'd2;
    child_log_width[11]  = log_width - 3'd2;
    child_log_height[11] = log_height;
    child_log_width[12]  = log_width - 3'd1;
    child_log_height[12] = log_height;
    child_log_width[13]  = log_width - 3'd2;
    child_log_height[13] = log_height;
    for (int k = 4; k < 14; k++) begin
      child_quad[k] = 1'b0;
    end

    for (int k = 0; k < 14; k++) begin
      {child_bank[k], child_address[k]} = bank_map_pkg::bank_slot(child_x[k], child_y[k], child_log_width[k],
                                                                  child_log_height[k], child_quad[k]);
    end
  end

endmodule
