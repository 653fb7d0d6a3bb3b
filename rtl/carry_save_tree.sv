module carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = COUNT;
    for (int l = 0; l < levels; l++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // the sum of sum and carry is the operands' sum modulo 2^WIDTH
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int ROWS = rows_after(l);
    logic [WIDTH-1:0] row [ROWS];

    if (l == 0) begin : inputs
      for (genvar r = 0; r < ROWS; r++) begin : copy
        assign row[r] = operand[r];
      end
    end else begin : reduce
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a            = level[l-1].row[3*g];
        assign b            = level[l-1].row[3*g+1];
        assign c            = level[l-1].row[3*g+2];
        assign row[2*g]     = a ^ b ^ c;
        assign row[2*g+1]   = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 0; r < ABOVE - 3 * GROUPS; r++) begin : pass
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  if (rows_after(LEVELS) == 1) begin : single
    assign sum   = level[LEVELS].row[0];
    assign carry = '0;
  end else begin : pair
    assign sum   = level[LEVELS].row[0];
    assign carry = level[LEVELS].row[1];
  end

endmodule
