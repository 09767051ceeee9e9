// FP32 reciprocal

module smb_fp_recip (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // Classify the operand, subnormals read as zero
  logic [7:0] exponent;
  logic operand_zero;
  logic operand_top;

  assign exponent = operand[30:23];
  assign operand_zero = exponent == 8'd0;
  assign operand_top = exponent == 8'hff;

  // Look up the seed from the top fraction bits
  logic [11:0] seed;

  smb_fp_recip_table u_table (
    .index(operand[22:15]),
    .seed (seed)
  );

  logic [23:0] significand_1;
  logic [11:0] seed_1;
  logic [8:0] exponent_1;
  logic [8:0] exponent_plus_1;
  logic sign_1;
  logic nan_1;
  logic inf_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    significand_1 <= {1'b1, operand[22:0]};
    seed_1 <= seed;
    exponent_1 <= 9'd253 - {1'b0, exponent};
    exponent_plus_1 <= 9'd254 - {1'b0, exponent};
    sign_1 <= operand[31];
    nan_1 <= operand_top & (operand[22:0] != 23'd0);
    inf_1 <= operand_zero;
    zero_1 <= operand_top & (operand[22:0] == 23'd0);
  end

  // Multiply the significand by the seed
  // Only the low 28 bits of the product matter, so the tree works modulo 2**28
  logic [11:0][27:0] seed_rows;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      seed_rows[row] = seed_1[row] ? ({4'd0, significand_1} << row) : 28'd0;
    end
  end

  logic [1:0][27:0] seed_reduced;

  smb_fp_csa_tree #(
    .ROWS (12),
    .WIDTH(28)
  ) u_seed_tree (
    .rows   (seed_rows),
    .reduced(seed_reduced)
  );

  logic [27:0] seed_sum_2;
  logic [27:0] seed_carry_2;
  logic [11:0] seed_2;
  logic [8:0] exponent_2;
  logic [8:0] exponent_plus_2;
  logic sign_2;
  logic nan_2;
  logic inf_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    seed_sum_2 <= seed_reduced[0];
    seed_carry_2 <= seed_reduced[1];
    seed_2 <= seed_1;
    exponent_2 <= exponent_1;
    exponent_plus_2 <= exponent_plus_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // Form e = 1 - m * y0, which lies in (0, 2**-7)
  logic [2:0][27:0] error_rows;
  logic [1:0][27:0] error_reduced;
  logic [27:0] error;
  logic unused_error_carry;

  assign error_rows[0] = ~seed_sum_2;
  assign error_rows[1] = ~seed_carry_2;
  assign error_rows[2] = 28'd2;

  smb_fp_csa_tree #(
    .ROWS (3),
    .WIDTH(28)
  ) u_error_tree (
    .rows   (error_rows),
    .reduced(error_reduced)
  );

  smb_fp_prefix_adder #(
    .WIDTH(28)
  ) u_error_adder (
    .a        (error_reduced[0]),
    .b        (error_reduced[1]),
    .carry_in (1'b0),
    .sum      (error),
    .carry_out(unused_error_carry)
  );

  logic [27:0] error_3;
  logic [11:0] seed_3;
  logic [8:0] exponent_3;
  logic [8:0] exponent_plus_3;
  logic sign_3;
  logic nan_3;
  logic inf_3;
  logic zero_3;

  always_ff @(posedge clk) begin
    error_3 <= error;
    seed_3 <= seed_2;
    exponent_3 <= exponent_2;
    exponent_plus_3 <= exponent_plus_2;
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    zero_3 <= zero_2;
  end

  // Form y0 * (1 + e) in units of 2**-37 and e * e in units of 2**-35, rows cut below the unit
  logic [12:0][36:0] first_rows;
  logic [17:0] error_high;
  logic [17:0][19:0] square_rows;

  assign error_high = error_3[27:10];

  always_comb begin
    first_rows[0] = {seed_3, 25'd0};
    for (int row = 0; row < 12; row++) begin
      first_rows[1+row] = seed_3[row] ? 37'(({11'd0, error_3} << row) >> 10) : 37'd0;
    end
    for (int row = 0; row < 18; row++) begin
      square_rows[row] = error_high[row] ? 20'(({18'd0, error_high} << row) >> 15) : 20'd0;
    end
  end

  logic [1:0][36:0] first_reduced;
  logic [1:0][19:0] square_reduced;

  smb_fp_csa_tree #(
    .ROWS (13),
    .WIDTH(37)
  ) u_first_tree (
    .rows   (first_rows),
    .reduced(first_reduced)
  );

  smb_fp_csa_tree #(
    .ROWS (18),
    .WIDTH(20)
  ) u_square_tree (
    .rows   (square_rows),
    .reduced(square_reduced)
  );

  logic [36:0] first_sum_4;
  logic [36:0] first_carry_4;
  logic [19:0] square_sum_4;
  logic [19:0] square_carry_4;
  logic [8:0] exponent_4;
  logic [8:0] exponent_plus_4;
  logic sign_4;
  logic nan_4;
  logic inf_4;
  logic zero_4;

  always_ff @(posedge clk) begin
    first_sum_4 <= first_reduced[0];
    first_carry_4 <= first_reduced[1];
    square_sum_4 <= square_reduced[0];
    square_carry_4 <= square_reduced[1];
    exponent_4 <= exponent_3;
    exponent_plus_4 <= exponent_plus_3;
    sign_4 <= sign_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    zero_4 <= zero_3;
  end

  // Resolve both products
  logic [36:2] first;
  logic [1:0] unused_first_low;
  logic [19:0] square;
  logic unused_first_carry;
  logic unused_square_carry;

  smb_fp_prefix_adder #(
    .WIDTH(37)
  ) u_first_adder (
    .a        (first_sum_4),
    .b        (first_carry_4),
    .carry_in (1'b0),
    .sum      ({first, unused_first_low}),
    .carry_out(unused_first_carry)
  );

  smb_fp_prefix_adder #(
    .WIDTH(20)
  ) u_square_adder (
    .a        (square_sum_4),
    .b        (square_carry_4),
    .carry_in (1'b0),
    .sum      (square),
    .carry_out(unused_square_carry)
  );

  logic [36:2] first_5;
  logic [19:0] square_5;
  logic [8:0] exponent_5;
  logic [8:0] exponent_plus_5;
  logic sign_5;
  logic nan_5;
  logic inf_5;
  logic zero_5;

  always_ff @(posedge clk) begin
    first_5 <= first;
    square_5 <= square;
    exponent_5 <= exponent_4;
    exponent_plus_5 <= exponent_plus_4;
    sign_5 <= sign_4;
    nan_5 <= nan_4;
    inf_5 <= inf_4;
    zero_5 <= zero_4;
  end

  // Form y0 * (1 + e) * (1 + e * e) in units of 2**-35, rows cut below the unit. The
  // rounding constant also centres the cut error.
  localparam logic [35:0] HALF = 36'd1032;

  logic [19:0][35:0] estimate_rows;
  logic [17:0] first_high;

  assign first_high = first_5[36:19];

  always_comb begin
    estimate_rows[0] = {1'b0, first_5};
    estimate_rows[1] = HALF;
    for (int row = 0; row < 18; row++) begin
      estimate_rows[2+row] = first_high[row] ? 36'(({18'd0, square_5} << row) >> 18) : 36'd0;
    end
  end

  logic [1:0][35:0] estimate_reduced;

  smb_fp_csa_tree #(
    .ROWS (20),
    .WIDTH(36)
  ) u_estimate_tree (
    .rows   (estimate_rows),
    .reduced(estimate_reduced)
  );

  logic [35:0] estimate_sum_6;
  logic [35:0] estimate_carry_6;
  logic [8:0] exponent_6;
  logic [8:0] exponent_plus_6;
  logic sign_6;
  logic nan_6;
  logic inf_6;
  logic zero_6;

  always_ff @(posedge clk) begin
    estimate_sum_6 <= estimate_reduced[0];
    estimate_carry_6 <= estimate_reduced[1];
    exponent_6 <= exponent_5;
    exponent_plus_6 <= exponent_plus_5;
    sign_6 <= sign_5;
    nan_6 <= nan_5;
    inf_6 <= inf_5;
    zero_6 <= zero_5;
  end

  // Resolve the estimate and cut it to 25 bits
  logic estimate_carry;
  logic unused_leading_one;
  logic [22:0] fraction;
  logic [10:0] unused_estimate_low;
  logic unused_estimate_carry;

  smb_fp_prefix_adder #(
    .WIDTH(36)
  ) u_estimate_adder (
    .a        (estimate_sum_6),
    .b        (estimate_carry_6),
    .carry_in (1'b0),
    .sum      ({estimate_carry, unused_leading_one, fraction, unused_estimate_low}),
    .carry_out(unused_estimate_carry)
  );

  logic carry_7;
  logic [22:0] fraction_7;
  logic [8:0] exponent_7;
  logic [8:0] exponent_plus_7;
  logic sign_7;
  logic nan_7;
  logic inf_7;
  logic zero_7;

  always_ff @(posedge clk) begin
    carry_7 <= estimate_carry;
    fraction_7 <= fraction;
    exponent_7 <= exponent_6;
    exponent_plus_7 <= exponent_plus_6;
    sign_7 <= sign_6;
    nan_7 <= nan_6;
    inf_7 <= inf_6;
    zero_7 <= zero_6;
  end

  // A mantissa that rounds up to 2 moves to the next binade
  logic [8:0] final_exponent;

  assign final_exponent = carry_7 ? exponent_plus_7 : exponent_7;

  // Select special results and pack
  always_ff @(posedge clk) begin
    if (nan_7) begin
      result <= 32'h7fc0_0000;
    end else if (inf_7) begin
      result <= {sign_7, 8'hff, 23'd0};
    end else if (zero_7 || final_exponent[8] || (final_exponent == 9'd0)) begin
      result <= {sign_7, 31'd0};
    end else begin
      result <= {sign_7, final_exponent[7:0], fraction_7};
    end
  end

endmodule
