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

  // Stage k holds a beat k edges after the input register took it
  localparam int OPERAND_STAGE = 2;
  localparam int WRITE_STAGE = OPERAND_STAGE + 1 + MUL_LATENCY + ADD_LATENCY;
  localparam int RECIP_STAGE = WRITE_STAGE - 1;

  logic [WRITE_STAGE:0]   stage_valid;
  logic [SLOT_BITS-1:0]   stage_slot [WRITE_STAGE+1];
  logic [BEAT_BITS-1:0]   stage_index [WRITE_STAGE+1];
  logic [63:0]            stage_data [OPERAND_STAGE+1];
  logic [MUL_LATENCY:0]   normalize_valid;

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
    for (int stage = 1; stage <= OPERAND_STAGE; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  // Read each record field at the stage that uses it. The last read is the write row
  // at stage 9, so a slot rewritten by the top at S+14 is never read too late.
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
    .operand_slot     (stage_slot[OPERAND_STAGE]),
    .operand_first    (operand_first),
    .operand_swap     (operand_swap),
    .operand_scale    (operand_scale),
    .normalize_slot   (stage_slot[RECIP_STAGE]),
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
      normalize_valid <= {normalize_valid[MUL_LATENCY-1:0], stage_valid[RECIP_STAGE] && normalize_last};
    end
  end

  // Run the multiply-add lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    smb_slice_lane u_lane (
      .clk        (clk),
      .element    (stage_data[OPERAND_STAGE][32*lane +: 32]),
      .accumulator(capture_data[32*lane +: 32]),
      .first      (operand_first),
      .swap       (operand_swap),
      .scale      (scale),
      .recip      (recip),
      .sum        (sum[32*lane +: 32]),
      .rounded    (rounded[16*lane +: 16])
    );
  end

  // Buffer output words
  smb_slice_outbuf u_outbuf (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .push      (normalize_valid[MUL_LATENCY]),
    .push_data (rounded),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_pop   (out_pop)
  );

endmodule
