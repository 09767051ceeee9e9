// Han-Carlson adder

module smb_fp_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The carry in takes position 0, so bit i of a and b sits at position i + 1
  localparam int SPAN = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  function automatic logic [SPAN-1:0] odd_positions();
    logic [SPAN-1:0] mask;
    for (int position = 0; position < SPAN; position++) begin
      mask[position] = position % 2 == 1;
    end
    return mask;
  endfunction

  localparam logic [SPAN-1:0] ODD = odd_positions();
  localparam logic [SPAN-1:0] EVEN = ~ODD & ~{{(SPAN - 1){1'b0}}, 1'b1};

  // Build the prefixes of odd positions over doubling distances
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire [SPAN-1:0] group_generate;
    wire [SPAN-1:0] group_propagate;

    if (level == 0) begin : g_start
      assign group_generate = {a & b, carry_in};
      assign group_propagate = {a ^ b, 1'b0};
    end else begin : g_combine
      localparam int DISTANCE = 1 << (level - 1);
      wire [SPAN-1:0] previous_generate = g_level[level-1].group_generate;
      wire [SPAN-1:0] previous_propagate = g_level[level-1].group_propagate;
      assign group_generate = previous_generate | (previous_propagate & (previous_generate << DISTANCE) & ODD);
      assign group_propagate = previous_propagate & ((previous_propagate << DISTANCE) | ~ODD);
    end
  end

  // Complete each even position from the odd position below it
  wire [SPAN-1:0] odd_generate = g_level[LEVELS].group_generate;
  wire [SPAN-1:0] odd_propagate = g_level[LEVELS].group_propagate;
  wire [SPAN-1:0] carries = odd_generate | (odd_propagate & (odd_generate << 1) & EVEN);

  assign sum = a ^ b ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
