// FP32 exp of a negated magnitude

module smb_fp_exp (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // log2(e) in 1.36 fixed point
  localparam logic [36:0] LOG2E = 37'h17_1547_652c;

  function automatic int set_bit_position(int rank);
    int seen;
    seen = 0;
    for (int position = 0; position < 37; position++) begin
      if (LOG2E[position]) begin
        if (seen == rank) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic int set_bit_count();
    int count;
    count = 0;
    for (int position = 0; position < 37; position++) begin
      count += int'(LOG2E[position]);
    end
    return count;
  endfunction

  localparam int LOG2E_ONES = set_bit_count();

  // Classify the operand, its sign is ignored
  logic [7:0] exponent;
  logic [23:0] significand;
  logic operand_top;
  logic unused_sign;

  assign unused_sign = operand[31];

  assign exponent = operand[30:23];
  assign significand = {1'b1, operand[22:0]};
  assign operand_top = exponent == 8'hff;

  // Multiply by the constant, one row for each set bit, each cut below bit 20
  logic [LOG2E_ONES-1:0][40:0] scaled_rows;

  for (genvar rank = 0; rank < LOG2E_ONES; rank++) begin : g_scaled_row
    assign scaled_rows[rank] = 41'(({37'd0, significand} << set_bit_position(rank)) >> 20);
  end

  logic [1:0][40:0] scaled_reduced;

  smb_fp_csa_tree #(
    .ROWS (LOG2E_ONES),
    .WIDTH(41)
  ) u_scale_tree (
    .rows   (scaled_rows),
    .reduced(scaled_reduced)
  );

  // Find the shift into fixed point. Below 2**-31 the argument is zero, and from 128 up
  // the result flushes.
  logic [5:0] shift_amount;

  assign shift_amount = 6'(8'd133 - exponent);

  logic [40:0] scaled_sum_1;
  logic [40:0] scaled_carry_1;
  logic [5:0] shift_1;
  logic argument_zero_1;
  logic nan_1;
  logic one_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    scaled_sum_1 <= scaled_reduced[0];
    scaled_carry_1 <= scaled_reduced[1];
    shift_1 <= shift_amount;
    argument_zero_1 <= exponent < 8'd96;
    nan_1 <= operand_top & (operand[22:0] != 23'd0);
    one_1 <= exponent == 8'd0;
    zero_1 <= exponent >= 8'd134;
  end

  // Resolve the product and shift it into 8.30 fixed point
  logic [37:0] scaled;
  logic [2:0] unused_scaled_low;
  logic unused_scaled_carry;
  logic [37:0] argument;

  smb_fp_prefix_adder #(
    .WIDTH(41)
  ) u_scale_adder (
    .a        (scaled_sum_1),
    .b        (scaled_carry_1),
    .carry_in (1'b0),
    .sum      ({scaled, unused_scaled_low}),
    .carry_out(unused_scaled_carry)
  );

  assign argument = argument_zero_1 ? 38'd0 : (scaled >> shift_1);

  logic [37:0] argument_2;
  logic nan_2;
  logic one_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    argument_2 <= argument;
    nan_2 <= nan_1;
    one_2 <= one_1;
    zero_2 <= zero_1;
  end

  // Split the argument into whole part, table index and remainder
  logic [7:0] whole;
  logic [7:0] index;
  logic [21:0] remainder;
  logic [13:0] remainder_high;

  assign whole = argument_2[37:30];
  assign index = argument_2[29:22];
  assign remainder = ~argument_2[21:0];
  assign remainder_high = remainder[21:8];

  // Square the high part of the remainder. Row i holds bit i squared and twice its
  // products with the higher bits, and every row is cut below bit 12.
  logic [13:0][15:0] square_rows;

  always_comb begin
    for (int row = 0; row < 14; row++) begin
      square_rows[row] = remainder_high[row] ? 16'(({14'd0, remainder_high >> (row + 1), 2'b01} << (2 * row)) >> 12) : 16'd0;
    end
  end

  logic [1:0][15:0] square_reduced;
  logic [15:0] square;
  logic unused_square_carry;

  smb_fp_csa_tree #(
    .ROWS (14),
    .WIDTH(16)
  ) u_square_tree (
    .rows   (square_rows),
    .reduced(square_reduced)
  );

  smb_fp_prefix_adder #(
    .WIDTH(16)
  ) u_square_adder (
    .a        (square_reduced[0]),
    .b        (square_reduced[1]),
    .carry_in (1'b0),
    .sum      (square),
    .carry_out(unused_square_carry)
  );

  // Look up 2**((255 - index) / 256) and its coefficients
  logic [33:0] base;
  logic [25:0] first;
  logic [14:0] second;

  smb_fp_exp_table u_table (
    .index (index),
    .base  (base),
    .first (first),
    .second(second)
  );

  logic [33:0] base_3;
  logic [25:0] first_3;
  logic [14:0] second_3;
  logic [21:0] remainder_3;
  logic [15:0] square_3;
  logic [7:0] exponent_3;
  logic [7:0] exponent_plus_3;
  logic underflow_3;
  logic underflow_plus_3;
  logic nan_3;
  logic one_3;
  logic zero_3;

  always_ff @(posedge clk) begin
    base_3 <= base;
    first_3 <= first;
    second_3 <= second;
    remainder_3 <= remainder;
    square_3 <= square;
    exponent_3 <= 8'(8'd126 - whole);
    exponent_plus_3 <= 8'(8'd127 - whole);
    underflow_3 <= whole >= 8'd126;
    underflow_plus_3 <= whole >= 8'd127;
    nan_3 <= nan_2;
    one_3 <= one_2;
    zero_3 <= zero_2;
  end

  // Sum base, first and second order terms and half an ulp in units of 2**-35, each
  // product row cut below that unit. The rounding constant also centres the cut error.
  localparam logic [36:0] HALF = 37'd2112;

  logic [38:0][36:0] series_rows;

  always_comb begin
    series_rows[0] = {1'b0, base_3, 2'b00};
    series_rows[1] = HALF;
    for (int row = 0; row < 22; row++) begin
      series_rows[2+row] = remainder_3[row] ? 37'(({22'd0, first_3} << row) >> 20) : 37'd0;
    end
    for (int row = 0; row < 15; row++) begin
      series_rows[24+row] = second_3[row] ? 37'(({22'd0, square_3} << (7 + row)) >> 20) : 37'd0;
    end
  end

  logic [3:0][36:0] series_reduced;

  smb_fp_csa_tree #(
    .ROWS   (39),
    .WIDTH  (37),
    .OUTPUTS(4)
  ) u_series_tree (
    .rows   (series_rows),
    .reduced(series_reduced)
  );

  logic [3:0][36:0] series_4;
  logic [7:0] exponent_4;
  logic [7:0] exponent_plus_4;
  logic underflow_4;
  logic underflow_plus_4;
  logic nan_4;
  logic one_4;
  logic zero_4;

  always_ff @(posedge clk) begin
    series_4 <= series_reduced;
    exponent_4 <= exponent_3;
    exponent_plus_4 <= exponent_plus_3;
    underflow_4 <= underflow_3;
    underflow_plus_4 <= underflow_plus_3;
    nan_4 <= nan_3;
    one_4 <= one_3;
    zero_4 <= zero_3;
  end

  // Resolve the mantissa and cut it to 25 bits
  logic [1:0][36:0] mantissa_rows;
  logic mantissa_carry;
  logic unused_leading_one;
  logic [22:0] fraction;
  logic [11:0] unused_mantissa_low;
  logic unused_mantissa_carry;

  smb_fp_csa_tree #(
    .ROWS (4),
    .WIDTH(37)
  ) u_mantissa_tree (
    .rows   (series_4),
    .reduced(mantissa_rows)
  );

  smb_fp_prefix_adder #(
    .WIDTH(37)
  ) u_series_adder (
    .a        (mantissa_rows[0]),
    .b        (mantissa_rows[1]),
    .carry_in (1'b0),
    .sum      ({mantissa_carry, unused_leading_one, fraction, unused_mantissa_low}),
    .carry_out(unused_mantissa_carry)
  );

  // A mantissa that rounds up to 2 moves to the next binade
  logic [7:0] final_exponent;
  logic underflow;

  assign final_exponent = mantissa_carry ? exponent_plus_4 : exponent_4;
  assign underflow = mantissa_carry ? underflow_plus_4 : underflow_4;

  // Select special results and pack
  always_ff @(posedge clk) begin
    if (nan_4) begin
      result <= 32'h7fc0_0000;
    end else if (one_4) begin
      result <= 32'h3f80_0000;
    end else if (zero_4 || underflow) begin
      result <= 32'd0;
    end else begin
      result <= {1'b0, final_exponent, fraction};
    end
  end

endmodule
