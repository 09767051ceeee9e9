// Accumulator slice

module smb_slice
  import smb_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   scale_valid,
  input  logic [SLOT_BITS-1:0]   scale_slot,
  input  logic [ROW_BITS-1:0]    scale_row,
  input  logic                   scale_first,
  input  logic                   scale_last,
  input  logic                   scale_swap,
  input  logic [31:0]            scale_value,
  input  logic                   scale_recip_valid,
  input  logic [SLOT_BITS-1:0]   scale_recip_slot,
  input  logic [31:0]            scale_recip,

  input  logic                   beat_valid,
  input  logic [SLOT_BITS-1:0]   beat_slot,
  input  logic [BEAT_BITS-1:0]   beat_index,
  input  logic [63:0]            beat_data,

  output logic                   out_valid,
  output logic [31:0]            out_data,
  input  logic                   out_pop
);

  // Stage k holds a beat k edges after the input register took it.
  // A single lane takes the two elements of a beat in consecutive cycles.
  localparam int ELEMENT_CYCLES = 2 / LANES;
  localparam int OPERAND_STAGE = 2;
  localparam int RECIP_STAGE = OPERAND_STAGE + MUL_LATENCY + ADD_LATENCY;
  localparam int WRITE_STAGE = RECIP_STAGE + ELEMENT_CYCLES;
  localparam int DATA_STAGES = OPERAND_STAGE + ELEMENT_CYCLES;
  localparam int PUSH_STAGE = MUL_LATENCY + ELEMENT_CYCLES - 1;

  logic [WRITE_STAGE:0]   stage_valid;
  logic [SLOT_BITS-1:0]   stage_slot [WRITE_STAGE+1];
  logic [BEAT_BITS-1:0]   stage_index [WRITE_STAGE+1];
  logic [63:0]            stage_data [DATA_STAGES];
  logic [PUSH_STAGE:0]    normalize_valid;

  logic [SLOT_BITS-1:0]   operand_slot;
  logic [SLOT_BITS-1:0]   normalize_slot;
  logic [ROW_BITS-1:0]    read_row;
  logic                   operand_first;
  logic                   operand_swap;
  logic [31:0]            operand_scale;
  logic                   normalize_last;
  logic [31:0]            normalize_recip;
  logic [ROW_BITS-1:0]    write_row;
  logic [63:0]            capture_data;
  logic [31:0]            scale;
  logic [31:0]            recip;
  logic [63:0]            sum;
  logic [31:0]            rounded;
  logic [31:0]            lane_element [LANES];
  logic [31:0]            lane_accumulator [LANES];
  logic [31:0]            lane_sum [LANES];
  logic [15:0]            lane_rounded [LANES];

  // Tie scan outputs low until layout stitches the chains
  assign scan_out = '0;

  // Track beats through the pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= beat_slot;
    stage_index[0] <= beat_index;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // Delay beat data to operand select
  always_ff @(posedge clk) begin
    stage_data[0] <= beat_data;
    for (int stage = 1; stage < DATA_STAGES; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  // Read each record field at the stage that uses it. The last read is the write row
  // at stage 9 (10 with one lane), so a slot rewritten by the top at S+14 is never read too late.
  smb_slice_records u_records (
    .clk              (clk),
    .scan_en          (scan_en),
    .scale_valid      (scale_valid),
    .scale_slot       (scale_slot),
    .scale_row        (scale_row),
    .scale_first      (scale_first),
    .scale_last       (scale_last),
    .scale_swap       (scale_swap),
    .scale_value      (scale_value),
    .scale_recip_valid(scale_recip_valid),
    .scale_recip_slot (scale_recip_slot),
    .scale_recip      (scale_recip),
    .read_slot        (stage_slot[0]),
    .read_row         (read_row),
    .operand_slot     (operand_slot),
    .operand_first    (operand_first),
    .operand_swap     (operand_swap),
    .operand_scale    (operand_scale),
    .normalize_slot   (normalize_slot),
    .normalize_last   (normalize_last),
    .normalize_recip  (normalize_recip),
    .write_slot       (stage_slot[WRITE_STAGE]),
    .write_row        (write_row)
  );

  // Read and write the banks
  smb_slice_banks u_banks (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .read_valid   (stage_valid[0]),
    .read_bank    (stage_index[0][1:0]),
    .read_address ({read_row, stage_index[0][3:2]}),
    .write_valid  (stage_valid[WRITE_STAGE]),
    .write_bank   (stage_index[WRITE_STAGE][1:0]),
    .write_address({write_row, stage_index[WRITE_STAGE][3:2]}),
    .write_data   (sum),
    .capture_data (capture_data)
  );

  // Select the scale for both lanes
  always_ff @(posedge clk) begin
    if (operand_first) begin
      scale <= FP_ONE;
    end else begin
      scale <= operand_scale;
    end
  end

  // Pick the reciprocal for normalizing
  always_ff @(posedge clk) begin
    recip <= normalize_recip;
  end

  // Mark last-block beats for the output buffer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      normalize_valid <= '0;
    end else begin
      normalize_valid <= {normalize_valid[PUSH_STAGE-1:0], stage_valid[RECIP_STAGE] && normalize_last};
    end
  end

  // Pair the lanes with the elements of a beat
  if (LANES == 1) begin : g_serial
    logic        element_high;
    logic        normalize_high;
    logic [31:0] accumulator_high;
    logic [31:0] sum_low;
    logic [15:0] rounded_low;
    logic        checks_enabled = 1'b0;

    // Switch to element 1 while the beat is one stage past operand select.
    // The top leaves a free cycle after every beat, so no other beat is in that stage.
    assign element_high = stage_valid[OPERAND_STAGE+1];
    assign operand_slot = element_high ? stage_slot[OPERAND_STAGE+1] : stage_slot[OPERAND_STAGE];
    assign lane_element[0] = element_high ? stage_data[OPERAND_STAGE+1][63:32] : stage_data[OPERAND_STAGE][31:0];
    assign lane_accumulator[0] = element_high ? accumulator_high : capture_data[31:0];

    always_ff @(posedge clk) begin
      accumulator_high <= capture_data[63:32];
    end

    // Keep the reciprocal of the beat for its second element
    assign normalize_high = stage_valid[RECIP_STAGE+1];
    assign normalize_slot = normalize_high ? stage_slot[RECIP_STAGE+1] : stage_slot[RECIP_STAGE];

    // Reassemble the bank word and the output word
    always_ff @(posedge clk) begin
      sum_low <= lane_sum[0];
      rounded_low <= lane_rounded[0];
    end

    assign sum = {lane_sum[0], sum_low};
    assign rounded = {lane_rounded[0], rounded_low};

    // Check the free cycle after every beat
    // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        checks_enabled <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_enabled && !core_reset) begin
        assert (!(stage_valid[0] && stage_valid[1])) else $error("beats on consecutive edges with one lane");
      end
    end
  end else begin : g_parallel
    assign operand_slot = stage_slot[OPERAND_STAGE];
    assign normalize_slot = stage_slot[RECIP_STAGE];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_element
      assign lane_element[lane] = stage_data[OPERAND_STAGE][32*lane +: 32];
      assign lane_accumulator[lane] = capture_data[32*lane +: 32];
      assign sum[32*lane +: 32] = lane_sum[lane];
      assign rounded[16*lane +: 16] = lane_rounded[lane];
    end
  end

  // Run the multiply-add lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    smb_slice_lane u_lane (
      .clk        (clk),
      .element    (lane_element[lane]),
      .accumulator(lane_accumulator[lane]),
      .first      (operand_first),
      .swap       (operand_swap),
      .scale      (scale),
      .recip      (recip),
      .sum        (lane_sum[lane]),
      .rounded    (lane_rounded[lane])
    );
  end

  // Buffer output words
  smb_slice_outbuf u_outbuf (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .push      (normalize_valid[PUSH_STAGE]),
    .push_data (rounded),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_pop   (out_pop)
  );

endmodule
