module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  if (orinoco_pkg::ADD_STAGES != 3) begin : g_stage_check
    $error("fp32_add is built for three stages");
  end

  // operand decode
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  always_comb begin
    a_exp = a[30:23];
    b_exp = b[30:23];
    a_sig = (a_exp != 8'd0) ? {1'b1, a[22:0]} : 24'd0;
    b_sig = (b_exp != 8'd0) ? {1'b1, b[22:0]} : 24'd0;
    a_special = a_exp == 8'hFF;
    b_special = b_exp == 8'hFF;
    a_nan = a_special && (a[22:0] != 23'd0);
    b_nan = b_special && (b[22:0] != 23'd0);
    a_inf = a_special && (a[22:0] == 23'd0);
    b_inf = b_special && (b[22:0] == 23'd0);
  end

  // order by magnitude and align both ways
  logic        a_larger;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  always_comb begin
    a_larger = a[30:0] >= b[30:0];
    a_minus_b = {1'b0, a_exp} - {1'b0, b_exp};
    b_minus_a = {1'b0, b_exp} - {1'b0, a_exp};
    a_aligned = align(a_sig, b_minus_a);
    b_aligned = align(b_sig, a_minus_b);
  end

  // stage 1
  logic [23:0] align_big_sig;
  logic [26:0] align_small_sig;
  logic [7:0]  align_exp;
  logic        align_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;

  always_ff @(posedge clk) begin
    align_big_sig <= a_larger ? a_sig : b_sig;
    align_small_sig <= a_larger ? b_aligned : a_aligned;
    align_exp <= a_larger ? a_exp : b_exp;
    align_sign <= a_larger ? a[31] : b[31];
    align_subtract <= a[31] ^ b[31];
    align_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    align_inf <= a_inf || b_inf;
    align_inf_sign <= a_inf ? a[31] : b[31];
  end

  // add and count leading zeros
  logic [27:0] big_term;
  logic [27:0] small_term;
  logic [27:0] raw_sum;

  always_comb begin
    big_term = {1'b0, align_big_sig, 3'b000};
    small_term = {1'b0, align_small_sig};
    raw_sum = align_subtract ? big_term - small_term : big_term + small_term;
  end

  // stage 2
  logic [26:0] add_sum;
  logic [4:0]  add_shift;
  logic        add_zero;
  logic [7:0]  add_exp;
  logic        add_sign;
  logic        add_subtract;
  logic        add_nan;
  logic        add_inf;
  logic        add_inf_sign;

  always_ff @(posedge clk) begin
    add_sum <= raw_sum[26:0];
    add_shift <= leading_zeros({raw_sum, 4'b1111});
    add_zero <= raw_sum == 28'd0;
    add_exp <= align_exp;
    add_sign <= align_sign;
    add_subtract <= align_subtract;
    add_nan <= align_nan;
    add_inf <= align_inf;
    add_inf_sign <= align_inf_sign;
  end

  // normalize, round and pack
  logic [26:0] normal;
  logic [9:0]  result_exp;
  logic [9:0]  result_exp_next;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  final_exp;
  logic [31:0] packed_sum;

  always_comb begin
    normal = add_sum << add_shift;
    result_exp = {2'b00, add_exp} + 10'd1 - {5'd0, add_shift};
    result_exp_next = {2'b00, add_exp} + 10'd2 - {5'd0, add_shift};
    round_up = normal[3] && ((|normal[2:0]) || normal[4]);
    round_carry = round_up && (&normal[26:4]);
    rounded = normal[26:4] + {22'd0, round_up};
    final_exp = round_carry ? result_exp_next : result_exp;

    if (add_nan) begin
      packed_sum = orinoco_pkg::FP32_NAN;
    end else if (add_inf) begin
      packed_sum = {add_inf_sign, 8'hFF, 23'd0};
    end else if (add_zero) begin
      packed_sum = {add_sign && !add_subtract, 31'd0};
    end else if (result_exp[9] || result_exp == 10'd0) begin
      packed_sum = {add_sign, 31'd0};
    end else if (final_exp >= 10'd255) begin
      packed_sum = {add_sign, 8'hFF, 23'd0};
    end else begin
      packed_sum = {add_sign, final_exp[7:0], rounded};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

  // significand shifted right by the exponent difference, as 24 bits, guard, round and sticky.
  // the sticky bit is masked from the unshifted significand to keep it off the shifter path.
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [8:0] difference);
    logic [4:0]  shift;
    logic [25:0] kept;
    logic [23:0] below;
    shift = (difference > 9'd26) ? 5'd26 : difference[4:0];
    kept = {significand, 2'b00} >> shift;
    below = (shift > 5'd2) ? ~(24'hFFFFFF << (shift - 5'd2)) : 24'd0;
    return {kept, |(significand & below)};
  endfunction

  // leading zeros of a word whose lowest bit is set
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      found_2;
    logic [15:0]      count_2;
    logic [7:0]       found_4;
    logic [7:0][1:0]  count_4;
    logic [3:0]       found_8;
    logic [3:0][2:0]  count_8;
    logic             found_high;
    logic [1:0][3:0]  count_16;
    for (int i = 0; i < 16; i++) begin
      found_2[i] = value[2*i+1] || value[2*i];
      count_2[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_2[2*i+1] || found_2[2*i];
      count_4[i] = found_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found_8[i] = found_4[2*i+1] || found_4[2*i];
      count_8[i] = found_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = found_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end
    found_high = found_8[3] || found_8[2];
    return found_high ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  endfunction

endmodule
