// FP32 adder

module smb_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Classify operands, subnormals read as zero
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = a[30:23] == 8'hff;
  assign b_top = b[30:23] == 8'hff;
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);
  assign a_inf = a_top & (a[22:0] == 23'd0);
  assign b_inf = b_top & (b[22:0] == 23'd0);

  // Compare magnitudes, the bit patterns order like the values
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic [30:0] unused_difference;
  logic a_not_smaller;
  logic swap;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  smb_fp_prefix_adder #(
    .WIDTH(31)
  ) u_compare (
    .a        (a_magnitude),
    .b        (~b_magnitude),
    .carry_in (1'b1),
    .sum      (unused_difference),
    .carry_out(a_not_smaller)
  );

  assign swap = !a_not_smaller;

  // Take both exponent differences while the compare settles
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  // Order the operands so that big is not smaller than small
  logic [7:0] big_exponent;
  logic [23:0] big_significand;
  logic big_sign;
  logic [23:0] small_significand;
  logic small_sign;
  logic [7:0] distance;

  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign big_exponent = swap ? b[30:23] : a[30:23];
  assign big_significand = swap ? b_significand : a_significand;
  assign big_sign = swap ? b[31] : a[31];
  assign small_significand = swap ? a_significand : b_significand;
  assign small_sign = swap ? a[31] : b[31];
  assign distance = swap ? b_minus_a : a_minus_b;

  // Align small to guard, round and sticky bits
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shifted = {small_significand, 26'd0} >> distance[4:0];

  always_comb begin
    if (distance >= 8'd26) begin
      aligned = {26'd0, small_significand != 24'd0};
    end else begin
      aligned = {shifted[49:24], shifted[23:0] != 24'd0};
    end
  end

  logic [26:0] big_1;
  logic [26:0] small_1;
  logic [7:0] exponent_1;
  logic sign_1;
  logic subtract_1;
  logic negative_zero_1;
  logic nan_1;
  logic inf_1;
  logic inf_sign_1;

  always_ff @(posedge clk) begin
    big_1 <= {big_significand, 3'b000};
    small_1 <= aligned ^ {27{big_sign ^ small_sign}};
    exponent_1 <= big_exponent;
    sign_1 <= big_sign;
    subtract_1 <= big_sign ^ small_sign;
    negative_zero_1 <= a_zero & b_zero & a[31] & b[31];
    nan_1 <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    inf_1 <= a_inf | b_inf;
    inf_sign_1 <= a_inf ? a[31] : b[31];
  end

  // Add or subtract, the result is never negative. small_1 is already inverted for a
  // subtraction, so the wide fanout of the operation stays in the first stage.
  logic [27:0] raw_sum;
  logic unused_carry;

  smb_fp_prefix_adder #(
    .WIDTH(28)
  ) u_sum_adder (
    .a        ({1'b0, big_1}),
    .b        ({subtract_1, small_1}),
    .carry_in (subtract_1),
    .sum      (raw_sum),
    .carry_out(unused_carry)
  );

  // Count leading zeros
  logic unused_full_count;
  logic [4:0] leading_zeros;

  smb_fp_leading_zeros #(
    .WIDTH(28)
  ) u_leading_zeros (
    .value(raw_sum),
    .count({unused_full_count, leading_zeros})
  );

  logic [27:0] sum_2;
  logic [4:0] leading_zeros_2;
  logic [9:0] exponent_plus_one_2;
  logic [9:0] exponent_plus_two_2;
  logic sign_2;
  logic negative_zero_2;
  logic nan_2;
  logic inf_2;
  logic inf_sign_2;

  always_ff @(posedge clk) begin
    sum_2 <= raw_sum;
    leading_zeros_2 <= leading_zeros;
    exponent_plus_one_2 <= {2'b00, exponent_1} + 10'd1;
    exponent_plus_two_2 <= {2'b00, exponent_1} + 10'd2;
    sign_2 <= sign_1;
    negative_zero_2 <= negative_zero_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // Exponent of the normalized sum and of its rounded-up form, signed
  logic [9:0] shifted_exponent;
  logic [9:0] shifted_exponent_plus;
  logic unused_exponent_carry;
  logic unused_exponent_plus_carry;

  smb_fp_prefix_adder #(
    .WIDTH(10)
  ) u_exponent_adder (
    .a        (exponent_plus_one_2),
    .b        (~{5'd0, leading_zeros_2}),
    .carry_in (1'b1),
    .sum      (shifted_exponent),
    .carry_out(unused_exponent_carry)
  );

  smb_fp_prefix_adder #(
    .WIDTH(10)
  ) u_exponent_plus_adder (
    .a        (exponent_plus_two_2),
    .b        (~{5'd0, leading_zeros_2}),
    .carry_in (1'b1),
    .sum      (shifted_exponent_plus),
    .carry_out(unused_exponent_plus_carry)
  );

  logic [9:0] exponent_normal;
  logic [9:0] exponent_normal_plus;
  logic overflow_normal;
  logic overflow_plus;
  logic underflow_normal;
  logic underflow_plus;

  assign exponent_normal = sum_2[27] ? exponent_plus_one_2 : shifted_exponent;
  assign exponent_normal_plus = sum_2[27] ? exponent_plus_two_2 : shifted_exponent_plus;
  assign overflow_normal = !exponent_normal[9] && (exponent_normal[8:0] >= 9'd255);
  assign overflow_plus = !exponent_normal_plus[9] && (exponent_normal_plus[8:0] >= 9'd255);
  assign underflow_normal = exponent_normal[9] || (exponent_normal == 10'd0);
  assign underflow_plus = exponent_normal_plus[9] || (exponent_normal_plus == 10'd0);

  // Round before normalizing. Only a sum with at most two leading zeros has bits below
  // its significand. A longer shift comes from a near cancellation and is exact.
  logic [2:0] increment_at;
  logic [27:2] round_addend;

  assign increment_at[0] = sum_2[3] & ((sum_2[2:0] != 3'd0) | sum_2[4]);
  assign increment_at[1] = sum_2[2] & ((sum_2[1:0] != 2'd0) | sum_2[3]);
  assign increment_at[2] = sum_2[1] & (sum_2[0] | sum_2[2]);

  always_comb begin
    case (leading_zeros_2)
      5'd0: round_addend = {23'd0, increment_at[0], 2'd0};
      5'd1: round_addend = {24'd0, increment_at[1], 1'd0};
      5'd2: round_addend = {25'd0, increment_at[2]};
      default: round_addend = 26'd0;
    endcase
  end

  logic [27:2] rounded_sum;
  logic rounded_sum_carry;

  smb_fp_prefix_adder #(
    .WIDTH(26)
  ) u_round_adder (
    .a        (sum_2[27:2]),
    .b        (round_addend),
    .carry_in (1'b0),
    .sum      (rounded_sum),
    .carry_out(rounded_sum_carry)
  );

  // Take the fraction below the leading one, and note a carry into the next binade
  logic [22:0] normalized;
  logic [22:0] rounded;
  logic rounded_carry;

  assign normalized = 23'((sum_2 << (leading_zeros_2 - 5'd1)) >> 3);

  always_comb begin
    case (leading_zeros_2)
      5'd0: begin
        rounded = rounded_sum[26:4];
        rounded_carry = rounded_sum_carry;
      end
      5'd1: begin
        rounded = rounded_sum[25:3];
        rounded_carry = rounded_sum[27];
      end
      5'd2: begin
        rounded = rounded_sum[24:2];
        rounded_carry = rounded_sum[26];
      end
      default: begin
        rounded = normalized;
        rounded_carry = 1'b0;
      end
    endcase
  end

  logic [7:0] final_exponent;
  logic overflow;
  logic underflow;
  logic exact_zero;

  assign final_exponent = rounded_carry ? exponent_normal_plus[7:0] : exponent_normal[7:0];
  assign overflow = rounded_carry ? overflow_plus : overflow_normal;
  assign underflow = rounded_carry ? underflow_plus : underflow_normal;
  assign exact_zero = sum_2 == 28'd0;

  // Select special results and pack
  always_ff @(posedge clk) begin
    if (nan_2) begin
      sum <= 32'h7fc0_0000;
    end else if (inf_2) begin
      sum <= {inf_sign_2, 8'hff, 23'd0};
    end else if (exact_zero) begin
      sum <= {negative_zero_2, 31'd0};
    end else if (overflow) begin
      sum <= {sign_2, 8'hff, 23'd0};
    end else if (underflow) begin
      sum <= {sign_2, 31'd0};
    end else begin
      sum <= {sign_2, final_exponent, rounded};
    end
  end

endmodule
