module fp32_adder (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_normal;
  logic        b_normal;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_infinity;
  logic        b_infinity;
  logic        a_nan;
  logic        b_nan;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic        swap;
  logic        subtract;
  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [27:0] addend_large;
  logic [27:0] addend_small;
  logic [27:0] raw_sum;

  logic [27:0] stage_sum;
  logic [7:0]  stage_exponent;
  logic        stage_sign;
  logic        stage_subtract;
  logic        stage_nan;
  logic        stage_infinity;
  logic        stage_infinity_sign;

  logic        far_0;
  logic        far_1;
  logic        far_2;
  logic        near;
  logic        zero;
  logic [23:0] rounded_0;
  logic [23:0] rounded_1;
  logic [23:0] rounded_2;
  logic [4:0]  near_count;
  logic [24:0] near_16;
  logic [24:0] near_8;
  logic [24:0] near_4;
  logic [24:0] near_2;
  logic [24:0] near_1;
  logic [7:0]  exponent_plus_2;
  logic [7:0]  exponent_plus_1;
  logic [7:0]  exponent_minus_1;
  logic [7:0]  exponent_minus_2;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;
  logic        zero_sign;
  logic [31:0] result;

  // carry into every bit, kogge-stone. the carry in joins at the last
  // level because the sticky bit behind it settles late.
  function automatic logic [27:0] carries(input logic [27:0] x, input logic [27:0] y, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 28; distance = distance * 2) begin
      for (int i = 27; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return {generate_bits[26:0] | (propagate_bits[26:0] & {27{carry_in}}), carry_in};
  endfunction

  function automatic logic [7:0] difference(input logic [7:0] x, input logic [7:0] y);
    return x ^ ~y ^ 8'(carries({20'd0, x}, {20'd0, ~y}, 1'b1));
  endfunction

  // x > y on the same prefix tree
  function automatic logic greater(input logic [30:0] x, input logic [30:0] y);
    logic [30:0] above;
    logic [30:0] equal;
    above = x & ~y;
    equal = ~(x ^ y);
    for (int distance = 1; distance < 31; distance = distance * 2) begin
      for (int i = 30; i >= distance; i--) begin
        above[i] = above[i] | (equal[i] & above[i - distance]);
        equal[i] = equal[i] & equal[i - distance];
      end
    end
    return above[30];
  endfunction

  // right shift with guard, round and sticky bits
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] distance);
    logic [25:0] shifted;
    logic        sticky;
    shifted = {significand, 2'b00};
    for (int level = 0; level < 5; level++) begin
      if (distance[level]) begin
        shifted = shifted >> (1 << level);
      end
    end
    if (|distance[7:5]) begin
      shifted = '0;
    end
    sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      sticky = sticky | (significand[i] & (distance > 8'(i + 2)));
    end
    return {shifted, sticky};
  endfunction

  // nearest even, returns the carry out and the fraction
  function automatic logic [23:0] round_nearest(input logic [23:0] significand, input logic guard, input logic sticky);
    logic        round_up;
    logic [24:0] ones_below;
    round_up = guard & (sticky | significand[0]);
    ones_below = {significand, 1'b1};
    for (int distance = 1; distance < 25; distance = distance * 2) begin
      for (int i = 24; i >= distance; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i - distance];
      end
    end
    return {round_up & ones_below[24], significand[22:0] ^ ({23{round_up}} & ones_below[22:0])};
  endfunction

  // leading zeros of a 25 bit value, tree of pairs
  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    logic [31:0] padded;
    logic [15:0] zero_2;
    logic [15:0] count_2;
    logic [7:0]  zero_4;
    logic [1:0]  count_4 [8];
    logic [3:0]  zero_8;
    logic [2:0]  count_8 [4];
    logic        zero_16;
    logic [3:0]  count_16 [2];
    padded = {value, 7'h7f};
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = ~padded[2 * i + 1] & ~padded[2 * i];
      count_2[i] = ~padded[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2 * i + 1] & zero_2[2 * i];
      count_4[i] = zero_2[2 * i + 1] ? {1'b1, count_2[2 * i]} : {1'b0, count_2[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i] = zero_4[2 * i + 1] & zero_4[2 * i];
      count_8[i] = zero_4[2 * i + 1] ? {1'b1, count_4[2 * i]} : {1'b0, count_4[2 * i + 1]};
    end
    zero_16 = zero_8[3] & zero_8[2];
    for (int i = 0; i < 2; i++) begin
      count_16[i] = zero_8[2 * i + 1] ? {1'b1, count_8[2 * i]} : {1'b0, count_8[2 * i + 1]};
    end
    return zero_16 ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  endfunction

  // unpack, subnormals read as zero
  assign a_normal = |a[30:23];
  assign b_normal = |b[30:23];
  assign a_significand = {a_normal, a[22:0] & {23{a_normal}}};
  assign b_significand = {b_normal, b[22:0] & {23{b_normal}}};
  assign a_infinity = &a[30:23] & ~|a[22:0];
  assign b_infinity = &b[30:23] & ~|b[22:0];
  assign a_nan = &a[30:23] & |a[22:0];
  assign b_nan = &b[30:23] & |b[22:0];

  // both operands are aligned and the compare picks one afterwards,
  // which keeps the compare off the shifter path
  assign a_minus_b = difference(a[30:23], b[30:23]);
  assign b_minus_a = difference(b[30:23], a[30:23]);
  assign a_aligned = align(a_significand, b_minus_a);
  assign b_aligned = align(b_significand, a_minus_b);

  // raw codes are compared, because a subnormal only loses to another
  // subnormal or a zero and then both read as zero
  assign swap = greater(b[30:0], a[30:0]);
  assign subtract = a[31] ^ b[31];
  assign large_sign = swap ? b[31] : a[31];
  assign large_exponent = swap ? b[30:23] : a[30:23];

  // magnitude add, never negative
  assign addend_large = {1'b0, swap ? b_significand : a_significand, 3'b000};
  assign addend_small = {1'b0, swap ? a_aligned : b_aligned} ^ {28{subtract}};
  assign raw_sum = addend_large ^ addend_small ^ carries(addend_large, addend_small, subtract);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_sum <= '0;
      stage_exponent <= '0;
      stage_sign <= 1'b0;
      stage_subtract <= 1'b0;
      stage_nan <= 1'b0;
      stage_infinity <= 1'b0;
      stage_infinity_sign <= 1'b0;
    end else begin
      stage_sum <= raw_sum;
      stage_exponent <= large_exponent;
      stage_sign <= large_sign;
      stage_subtract <= subtract;
      stage_nan <= a_nan | b_nan | (a_infinity & b_infinity & subtract);
      stage_infinity <= a_infinity | b_infinity;
      stage_infinity_sign <= a_infinity ? a[31] : b[31];
    end
  end

  // bit 26 of the stage sum has the weight of the larger operand's leading
  // one. sums with a leading one at bit 25 or above can need rounding,
  // every sum below that is exact.
  assign far_0 = stage_sum[27];
  assign far_1 = ~stage_sum[27] & stage_sum[26];
  assign far_2 = ~stage_sum[27] & ~stage_sum[26] & stage_sum[25];
  assign near = ~|stage_sum[27:25];
  assign zero = ~|stage_sum;

  // far cases
  assign rounded_0 = round_nearest(stage_sum[27:4], stage_sum[3], |stage_sum[2:0]);
  assign rounded_1 = round_nearest(stage_sum[26:3], stage_sum[2], |stage_sum[1:0]);
  assign rounded_2 = round_nearest(stage_sum[25:2], stage_sum[1], stage_sum[0]);

  // near case, high count bits settle first
  assign near_count = leading_zeros(stage_sum[24:0]);
  assign near_16 = near_count[4] ? {stage_sum[8:0], 16'd0} : stage_sum[24:0];
  assign near_8 = near_count[3] ? {near_16[16:0], 8'd0} : near_16;
  assign near_4 = near_count[2] ? {near_8[20:0], 4'd0} : near_8;
  assign near_2 = near_count[1] ? {near_4[22:0], 2'd0} : near_4;
  assign near_1 = near_count[0] ? {near_2[23:0], 1'b0} : near_2;

  // exponent per case
  assign exponent_plus_2 = stage_exponent + 8'd2;
  assign exponent_plus_1 = stage_exponent + 8'd1;
  assign exponent_minus_1 = stage_exponent - 8'd1;
  assign exponent_minus_2 = stage_exponent - 8'd2;

  always_comb begin
    if (far_0) begin
      exponent = rounded_0[23] ? exponent_plus_2 : exponent_plus_1;
      fraction = rounded_0[22:0];
    end else if (far_1) begin
      exponent = rounded_1[23] ? exponent_plus_1 : stage_exponent;
      fraction = rounded_1[22:0];
    end else if (far_2) begin
      exponent = rounded_2[23] ? stage_exponent : exponent_minus_1;
      fraction = rounded_2[22:0];
    end else begin
      exponent = exponent_minus_2 - {3'd0, near_count};
      fraction = near_1[23:1];
    end
  end

  // range checks per case
  assign overflow = (far_0 & ((stage_exponent == 8'd254) | ((stage_exponent == 8'd253) & rounded_0[23]))) | (far_1 & (stage_exponent == 8'd254) & rounded_1[23]);
  assign underflow = (far_2 & (stage_exponent == 8'd1) & ~rounded_2[23]) | (near & ({3'd0, near_count} + 8'd2 >= stage_exponent));

  assign zero_sign = stage_sign & ~stage_subtract;

  always_comb begin
    if (stage_nan) begin
      result = 32'h7fc0_0000;
    end else if (stage_infinity) begin
      result = {stage_infinity_sign, 8'hff, 23'd0};
    end else if (zero) begin
      result = {zero_sign, 31'd0};
    end else if (overflow) begin
      result = {stage_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {stage_sign, 31'd0};
    end else begin
      result = {stage_sign, exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum <= '0;
    end else begin
      sum <= result;
    end
  end

endmodule
