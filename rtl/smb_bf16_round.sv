// FP32 to BF16 rounding

module smb_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  // Round to nearest even on bit 16
  logic increment;
  logic [15:0] upper;
  logic unused_carry;

  assign increment = value[15] & ((value[14:0] != 15'd0) | value[16]);

  smb_fp_prefix_adder #(
    .WIDTH(16)
  ) u_round_adder (
    .a        (value[31:16]),
    .b        (16'd0),
    .carry_in (increment),
    .sum      (upper),
    .carry_out(unused_carry)
  );

  // Flush subnormals, canonical NaN
  always_comb begin
    if (value[30:23] == 8'd0) begin
      rounded = {value[31], 15'd0};
    end else if ((value[30:23] == 8'hff) && (value[22:0] != 23'd0)) begin
      rounded = 16'h7fc0;
    end else begin
      rounded = upper;
    end
  end

endmodule
