// FP32 multiplier

module smb_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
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

  // Form the 24 partial products
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0][47:0] partial_rows;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial_rows[row] = b_significand[row] ? ({24'd0, a_significand} << row) : 48'd0;
    end
  end

  logic [1:0][47:0] tree_rows;

  smb_fp_csa_tree #(
    .ROWS (24),
    .WIDTH(48)
  ) u_tree (
    .rows   (partial_rows),
    .reduced(tree_rows)
  );

  // Register the carry-save product
  logic [47:0] sum_1;
  logic [47:0] carry_1;
  logic [9:0] exponent_1;
  logic sign_1;
  logic nan_1;
  logic inf_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    sum_1 <= tree_rows[0];
    carry_1 <= tree_rows[1];
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    sign_1 <= a[31] ^ b[31];
    nan_1 <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    inf_1 <= a_inf | b_inf;
    zero_1 <= a_zero | b_zero;
  end

  // Resolve the product
  logic [47:0] full_product;
  logic unused_carry;

  smb_fp_prefix_adder #(
    .WIDTH(48)
  ) u_product_adder (
    .a        (sum_1),
    .b        (carry_1),
    .carry_in (1'b0),
    .sum      (full_product),
    .carry_out(unused_carry)
  );

  // Normalize to 24 bits with round and sticky bits
  logic [23:0] significand_2_next;
  logic round_2_next;
  logic sticky_2_next;
  logic [9:0] exponent_2_next;

  always_comb begin
    if (full_product[47]) begin
      significand_2_next = full_product[47:24];
      round_2_next = full_product[23];
      sticky_2_next = full_product[22:0] != 23'd0;
      exponent_2_next = exponent_1 - 10'd126;
    end else begin
      significand_2_next = full_product[46:23];
      round_2_next = full_product[22];
      sticky_2_next = full_product[21:0] != 22'd0;
      exponent_2_next = exponent_1 - 10'd127;
    end
  end

  logic [23:0] significand_2;
  logic round_2;
  logic sticky_2;
  logic [9:0] exponent_2;
  logic [9:0] exponent_plus_2;
  logic sign_2;
  logic nan_2;
  logic inf_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    significand_2 <= significand_2_next;
    round_2 <= round_2_next;
    sticky_2 <= sticky_2_next;
    exponent_2 <= exponent_2_next;
    exponent_plus_2 <= exponent_2_next + 10'd1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // Round to nearest even
  logic increment;
  logic unused_leading_one;
  logic [22:0] rounded;
  logic rounded_carry;

  assign increment = round_2 & (sticky_2 | significand_2[0]);

  smb_fp_prefix_adder #(
    .WIDTH(24)
  ) u_round_adder (
    .a        (significand_2),
    .b        (24'd0),
    .carry_in (increment),
    .sum      ({unused_leading_one, rounded}),
    .carry_out(rounded_carry)
  );

  // Check the range of the signed exponent. A carry out of rounding leaves a zero fraction.
  logic [9:0] final_exponent;
  logic overflow;
  logic underflow;

  assign final_exponent = rounded_carry ? exponent_plus_2 : exponent_2;
  assign overflow = !final_exponent[9] && (final_exponent[8:0] >= 9'd255);
  assign underflow = final_exponent[9] || (final_exponent == 10'd0);

  // Select special results and pack
  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7fc0_0000;
    end else if (inf_2 || (!zero_2 && overflow)) begin
      product <= {sign_2, 8'hff, 23'd0};
    end else if (zero_2 || underflow) begin
      product <= {sign_2, 31'd0};
    end else begin
      product <= {sign_2, final_exponent[7:0], rounded};
    end
  end

endmodule
