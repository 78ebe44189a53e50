module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  if (orinoco_pkg::MUL_STAGES != 3) begin : g_stage_check
    $error("fp32_mul is built for three stages");
  end

  localparam int WIDTH = 48;
  localparam int LEVELS = 7;
  localparam int SPLIT_LEVEL = 5;

  function automatic int level_rows(int level);
    int rows;
    rows = 24;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // operand decode
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  always_comb begin
    a_exp = a[30:23];
    b_exp = b[30:23];
    a_zero = a_exp == 8'd0;
    b_zero = b_exp == 8'd0;
    a_sig = a_zero ? 24'd0 : {1'b1, a[22:0]};
    b_sig = b_zero ? 24'd0 : {1'b1, b[22:0]};
    a_nan = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
    b_nan = (b_exp == 8'hFF) && (b[22:0] != 23'd0);
    a_inf = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
    b_inf = (b_exp == 8'hFF) && (b[22:0] == 23'd0);
  end

  // partial products and carry-save tree
  logic [WIDTH-1:0] held [level_rows(SPLIT_LEVEL)];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = level_rows(level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [WIDTH-1:0] source [IN_ROWS];
    logic [WIDTH-1:0] result [level_rows(level + 1)];

    for (genvar row = 0; row < IN_ROWS; row++) begin : g_source
      if (level == 0) begin : g_partial
        assign source[row] = b_sig[row] ? ({24'd0, a_sig} << row) : '0;
      end else if (level == SPLIT_LEVEL) begin : g_held
        assign source[row] = held[row];
      end else begin : g_direct
        assign source[row] = g_level[level - 1].result[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] carry;

      assign x = source[3 * group];
      assign y = source[3 * group + 1];
      assign z = source[3 * group + 2];
      assign carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign result[2 * group] = x ^ y ^ z;
      assign result[2 * group + 1] = {carry, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign result[row - GROUPS] = source[row];
    end
  end

  // exponent and special cases
  logic [9:0] exp_sum;
  logic       special_nan;
  logic       special_inf;
  logic       special_zero;

  always_comb begin
    exp_sum = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
    special_nan = a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    special_inf = a_inf || b_inf;
    special_zero = a_zero || b_zero;
  end

  // stage 1
  logic [9:0] tree_exp;
  logic       tree_sign;
  logic       tree_nan;
  logic       tree_inf;
  logic       tree_zero;

  always_ff @(posedge clk) begin
    for (int row = 0; row < level_rows(SPLIT_LEVEL); row++) begin
      held[row] <= g_level[SPLIT_LEVEL - 1].result[row];
    end
    tree_exp <= exp_sum;
    tree_sign <= a[31] ^ b[31];
    tree_nan <= special_nan;
    tree_inf <= special_inf;
    tree_zero <= special_zero;
  end

  // carry-propagate add, with the sticky bits taken from the carry-save form
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [22:0]      zero_bits;

  always_comb begin
    sum_row = g_level[LEVELS - 1].result[0];
    carry_row = g_level[LEVELS - 1].result[1];
    for (int i = 0; i < 23; i++) begin
      zero_bits[i] = (sum_row[i] ^ carry_row[i]) == ((i == 0) ? 1'b0 : (sum_row[(i + 22) % 23] | carry_row[(i + 22) % 23]));
    end
  end

  // stage 2
  logic [25:0] full_product;
  logic        full_sticky_low;
  logic        full_sticky_high;
  logic [7:0]  full_exp;
  logic        full_exp_low;
  logic        full_exp_high;
  logic [2:0]  full_exp_over;
  logic        full_sign;
  logic        full_nan;
  logic        full_inf;
  logic        full_zero;

  always_ff @(posedge clk) begin
    full_product <= 26'((sum_row + carry_row) >> 22);
    full_sticky_low <= zero_bits[21:0] != '1;
    full_sticky_high <= zero_bits != '1;
    full_exp <= tree_exp[7:0];
    full_exp_low <= tree_exp[9] || tree_exp == 10'd0;
    full_exp_high <= tree_exp[9];
    full_exp_over[0] <= !tree_exp[9] && tree_exp >= 10'd255;
    full_exp_over[1] <= !tree_exp[9] && tree_exp >= 10'd254;
    full_exp_over[2] <= !tree_exp[9] && tree_exp >= 10'd253;
    full_sign <= tree_sign;
    full_nan <= tree_nan;
    full_inf <= tree_inf;
    full_zero <= tree_zero;
  end

  // round and pack
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [7:0]  exp_field;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_product;

  always_comb begin
    high = full_product[25];
    fraction = high ? full_product[24:2] : full_product[23:1];
    guard = high ? full_product[1] : full_product[0];
    sticky = high ? full_sticky_high : full_sticky_low;
    round_up = guard && (sticky || fraction[0]);
    round_carry = round_up && (&fraction);
    rounded = fraction + {22'd0, round_up};
    underflow = high ? full_exp_high : full_exp_low;
    overflow = full_exp_over[int'(high) + int'(round_carry)];
    exp_field = full_exp + {6'd0, high && round_carry, high != round_carry};

    if (full_nan) begin
      packed_product = orinoco_pkg::FP32_NAN;
    end else if (full_inf) begin
      packed_product = {full_sign, 8'hFF, 23'd0};
    end else if (full_zero || underflow) begin
      packed_product = {full_sign, 31'd0};
    end else if (overflow) begin
      packed_product = {full_sign, 8'hFF, 23'd0};
    end else begin
      packed_product = {full_sign, exp_field, rounded};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
