// Slice multiply-add lane

module smb_slice_lane
  import smb_pkg::*;
(
  input  logic        clk,

  input  logic [31:0] element,
  input  logic [31:0] accumulator,
  input  logic        first,
  input  logic        swap,
  input  logic [31:0] scale,
  input  logic [31:0] recip,

  output logic [31:0] sum,
  output logic [15:0] rounded
);

  logic [31:0] small_operand;
  logic [31:0] big_operand [MUL_LATENCY+1];
  logic [31:0] product;
  logic [31:0] normalized;

  // Select operands
  always_ff @(posedge clk) begin
    if (first || swap) begin
      big_operand[0] <= element;
    end else begin
      big_operand[0] <= accumulator;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      small_operand <= FP_ZERO;
    end else if (swap) begin
      small_operand <= accumulator;
    end else begin
      small_operand <= element;
    end
  end

  // Scale the smaller side
  smb_fp_mul u_scale_mul (
    .clk    (clk),
    .a      (scale),
    .b      (small_operand),
    .product(product)
  );

  // Delay the larger side to the product
  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= MUL_LATENCY; stage++) begin
      big_operand[stage] <= big_operand[stage-1];
    end
  end

  // Add the scaled side
  smb_fp_add u_merge_add (
    .clk(clk),
    .a  (big_operand[MUL_LATENCY]),
    .b  (product),
    .sum(sum)
  );

  // Normalize and round
  smb_fp_mul u_normalize_mul (
    .clk    (clk),
    .a      (sum),
    .b      (recip),
    .product(normalized)
  );

  smb_bf16_round u_round (
    .value  (normalized),
    .rounded(rounded)
  );

endmodule
