// Leading zero counter

module smb_fp_leading_zeros #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]       value,
  output logic [$clog2(WIDTH):0] count
);

  // Pad on the right to a power of two, so padding never counts before a one
  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  wire [SPAN-1:0] padded = {value, {(SPAN - WIDTH){1'b1}}};

  // Merge pairs of groups, the upper group first. A count has its top bit set
  // exactly when the whole group is zero.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int GROUPS = SPAN >> level;
    wire [GROUPS-1:0][level:0] zeros;

    if (level == 0) begin : g_bits
      assign zeros = ~padded;
    end else begin : g_pairs
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        wire [level-1:0] upper_count = g_level[level-1].zeros[2*group+1];
        wire [level-1:0] lower_count = g_level[level-1].zeros[2*group];
        wire upper_zero = upper_count[level-1];
        wire lower_zero = lower_count[level-1];
        wire [level:0] upper_empty_count;

        // An empty upper half adds its width to the lower count
        if (level == 1) begin : g_narrow
          assign upper_empty_count = {lower_zero, !lower_zero};
        end else begin : g_wide
          assign upper_empty_count = {lower_zero, !lower_zero, lower_count[level-2:0]};
        end

        assign zeros[group] = upper_zero ? upper_empty_count : {1'b0, upper_count};
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];

endmodule
