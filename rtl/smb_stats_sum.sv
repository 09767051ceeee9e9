// Statistics sum merge and reciprocal

module smb_stats_sum
  import smb_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,

  input  logic                                record_load,
  input  logic [SLOT_BITS-1:0]                record_slot,
  input  logic [31:0]                         record_value,

  input  logic [SLOTS-1:0][ROW_BITS-1:0]      slot_row,
  input  logic [SLOTS-1:0]                    slot_first,
  input  logic [SLOTS-1:0]                    slot_last,
  input  logic [SLOTS-1:0][31:0]              slot_max,
  input  logic [SLOTS-1:0]                    slot_swap,
  input  logic [SLOTS-1:0][31:0]              slot_sum_in,
  input  logic [SLOTS-1:0][31:0]              slot_previous_sum,
  input  logic [SLOTS-1:0]                    slot_waiting,
  input  logic [SLOTS-1:0][SLOT_BITS-1:0]     slot_source,
  input  logic [SLOTS-1:0]                    slot_pending,
  input  logic [SLOTS-1:0]                    slot_scale_ready,
  input  logic [SLOTS-1:0][31:0]              slot_scale,

  output logic                                start,
  output logic [SLOT_BITS-1:0]                start_slot,
  output logic                                done,
  output logic [SLOT_BITS-1:0]                done_slot,
  output logic [31:0]                         done_sum,

  output logic                                state_write,
  output logic [ROW_BITS-1:0]                 state_write_row,
  output logic [63:0]                         state_write_word,

  output logic                                scale_recip_valid,
  output logic [SLOT_BITS-1:0]                scale_recip_slot,
  output logic [31:0]                         scale_recip,
  output logic                                busy_next
);

  // Stages from the start S: operands at S, product at S+3, sum at S+6, reciprocal at S+14
  localparam int PRODUCT_STAGE = MUL_LATENCY;
  localparam int SUM_STAGE = PRODUCT_STAGE + ADD_LATENCY;
  localparam int RECIP_STAGE = SUM_STAGE + RECIP_LATENCY;

  logic [SLOT_BITS-1:0] merge_slot;
  logic                 scale_ready;
  logic [31:0]          scale_operand;
  logic                 source_ready;
  logic [31:0]          previous_sum;
  logic [31:0]          small_sum;
  logic [31:0]          big_sum;
  logic [31:0]          operand_scale;
  logic [31:0]          operand_small;
  logic [31:0]          operand_big;
  logic [31:0]          product;
  logic [31:0]          merged_sum;
  logic [SLOT_BITS-1:0] big_slot;
  logic                 merge_valid [0:SUM_STAGE];
  logic [SLOT_BITS-1:0] merge_stage_slot [0:SUM_STAGE];
  logic                 recip_valid [SUM_STAGE+1:RECIP_STAGE];
  logic [SLOT_BITS-1:0] recip_stage_slot [SUM_STAGE+1:RECIP_STAGE];
  logic                 recip_busy;
  logic                 merge_busy;

  // Take s from the table, or from the record being sent
  assign scale_ready = slot_scale_ready[merge_slot] || (record_load && record_slot == merge_slot);
  assign scale_operand = slot_scale_ready[merge_slot] ? slot_scale[merge_slot] : record_value;

  // Wait only for the sum of the newest older entry of the row
  assign source_ready = !slot_waiting[merge_slot] || (done && done_slot == slot_source[merge_slot]);
  assign previous_sum = slot_waiting[merge_slot] ? merged_sum : slot_previous_sum[merge_slot];

  // Start merges in acceptance order
  assign start = slot_pending[merge_slot] && scale_ready && source_ready;
  assign start_slot = merge_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_slot <= '0;
    end else if (start) begin
      merge_slot <= merge_slot + 1'b1;
    end
  end

  // Give a first block small = +0
  always_comb begin
    if (slot_first[merge_slot]) begin
      small_sum = FP_ZERO;
    end else if (slot_swap[merge_slot]) begin
      small_sum = previous_sum;
    end else begin
      small_sum = slot_sum_in[merge_slot];
    end
  end

  // Register the multiply operands
  always_ff @(posedge clk) begin
    operand_scale <= scale_operand;
    operand_small <= small_sum;
  end

  smb_fp_mul u_multiply (
    .clk    (clk),
    .a      (operand_scale),
    .b      (operand_small),
    .product(product)
  );

  // Register the big operand at S+3, once the previous sum is in the table
  assign big_slot = merge_stage_slot[PRODUCT_STAGE-1];
  assign big_sum = slot_swap[big_slot] ? slot_sum_in[big_slot] : slot_previous_sum[big_slot];

  always_ff @(posedge clk) begin
    operand_big <= big_sum;
  end

  smb_fp_add u_add (
    .clk(clk),
    .a  (operand_big),
    .b  (product),
    .sum(merged_sum)
  );

  // Carry valid and slot alongside
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int stage = 0; stage <= SUM_STAGE; stage++) begin
        merge_valid[stage] <= 1'b0;
      end
    end else begin
      merge_valid[0] <= start;
      for (int stage = 1; stage <= SUM_STAGE; stage++) begin
        merge_valid[stage] <= merge_valid[stage-1];
      end
    end
    merge_stage_slot[0] <= merge_slot;
    for (int stage = 1; stage <= SUM_STAGE; stage++) begin
      merge_stage_slot[stage] <= merge_stage_slot[stage-1];
    end
  end

  // Write the merged row state
  assign done = merge_valid[SUM_STAGE];
  assign done_slot = merge_stage_slot[SUM_STAGE];
  assign done_sum = merged_sum;
  assign state_write = done;
  assign state_write_row = slot_row[done_slot];
  assign state_write_word = {merged_sum, slot_max[done_slot]};

  // Form r = 1/l for every sum, send it for last blocks
  smb_fp_recip u_recip (
    .clk    (clk),
    .operand(merged_sum),
    .result (scale_recip)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int stage = SUM_STAGE + 1; stage <= RECIP_STAGE; stage++) begin
        recip_valid[stage] <= 1'b0;
      end
    end else begin
      recip_valid[SUM_STAGE+1] <= done && slot_last[done_slot];
      for (int stage = SUM_STAGE + 2; stage <= RECIP_STAGE; stage++) begin
        recip_valid[stage] <= recip_valid[stage-1];
      end
    end
    recip_stage_slot[SUM_STAGE+1] <= done_slot;
    for (int stage = SUM_STAGE + 2; stage <= RECIP_STAGE; stage++) begin
      recip_stage_slot[stage] <= recip_stage_slot[stage-1];
    end
  end

  assign scale_recip_valid = recip_valid[RECIP_STAGE];
  assign scale_recip_slot = recip_stage_slot[RECIP_STAGE];

  // Report work left after this edge
  always_comb begin
    merge_busy = start;
    for (int stage = 0; stage < SUM_STAGE; stage++) begin
      merge_busy = merge_busy || merge_valid[stage];
    end
    recip_busy = done && slot_last[done_slot];
    for (int stage = SUM_STAGE + 1; stage < RECIP_STAGE; stage++) begin
      recip_busy = recip_busy || recip_valid[stage];
    end
  end

  assign busy_next = merge_busy || recip_busy;

endmodule
