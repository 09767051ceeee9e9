// Statistics in-flight table

module smb_stats_inflight
  import smb_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                accept,
  input  logic [SLOT_BITS-1:0]                accept_slot,
  input  logic [ROW_BITS-1:0]                 accept_row,
  input  logic                                accept_first,
  input  logic                                accept_last,

  input  logic                                select_valid,
  input  logic [SLOT_BITS-1:0]                select_slot,
  input  logic [31:0]                         select_max,
  input  logic                                select_swap,
  input  logic [31:0]                         select_sum,
  input  logic [31:0]                         select_previous_sum,
  input  logic                                select_waiting,
  input  logic [SLOT_BITS-1:0]                select_source,

  input  logic                                record_load,
  input  logic [SLOT_BITS-1:0]                record_slot,
  input  logic [31:0]                         record_value,

  input  logic                                start,
  input  logic [SLOT_BITS-1:0]                start_slot,

  input  logic                                done,
  input  logic [SLOT_BITS-1:0]                done_slot,
  input  logic [31:0]                         done_sum,

  output logic [SLOTS-1:0]                    slot_valid,
  output logic [SLOTS-1:0][ROW_BITS-1:0]      slot_row,
  output logic [SLOTS-1:0]                    slot_first,
  output logic [SLOTS-1:0]                    slot_last,
  output logic [SLOTS-1:0][31:0]              slot_max,
  output logic [SLOTS-1:0]                    slot_swap,
  output logic [SLOTS-1:0][31:0]              slot_sum_in,
  output logic [SLOTS-1:0][31:0]              slot_previous_sum,
  output logic [SLOTS-1:0]                    slot_waiting,
  output logic [SLOTS-1:0][SLOT_BITS-1:0]     slot_source,
  output logic [SLOTS-1:0]                    slot_pending,
  output logic [SLOTS-1:0]                    slot_scale_ready,
  output logic [SLOTS-1:0][31:0]              slot_scale,
  output logic [SLOTS-1:0]                    slot_sum_done,
  output logic [SLOTS-1:0][31:0]              slot_sum,
  output logic                                pending_next
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  logic [SLOTS-1:0] accept_hit;
  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] pending_update;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 accept_slot_hit;
    logic                 accept_clk;
    logic                 select_clk;
    logic                 previous_clk;
    logic                 record_clk;
    logic                 done_clk;
    logic                 select_hit_slot;
    logic                 source_done;
    logic                 record_hit;
    logic                 done_hit;
    logic [ROW_BITS-1:0]  row;
    logic                 first;
    logic                 last;
    logic [31:0]          max;
    logic                 swap;
    logic [31:0]          sum_in;
    logic [31:0]          previous_sum;
    logic [SLOT_BITS-1:0] source;
    logic [31:0]          scale;
    logic [31:0]          sum;

    assign accept_slot_hit = accept && accept_slot == slot;
    assign accept_hit[slot] = accept_slot_hit;
    assign start_hit[slot] = start && start_slot == slot;
    assign select_hit_slot = select_valid && select_slot == slot;
    assign source_done = slot_waiting[slot] && done && done_slot == source;
    assign record_hit = record_load && record_slot == slot;
    assign done_hit = done && done_slot == slot;

    // Gate each field group on its own write
    smb_clock_gate u_accept_gate (
      .clk      (clk),
      .enable   (accept_slot_hit),
      .scan_en  (scan_en),
      .gated_clk(accept_clk)
    );

    smb_clock_gate u_select_gate (
      .clk      (clk),
      .enable   (select_hit_slot),
      .scan_en  (scan_en),
      .gated_clk(select_clk)
    );

    smb_clock_gate u_previous_gate (
      .clk      (clk),
      .enable   (select_hit_slot || source_done),
      .scan_en  (scan_en),
      .gated_clk(previous_clk)
    );

    smb_clock_gate u_record_gate (
      .clk      (clk),
      .enable   (record_hit),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    smb_clock_gate u_done_gate (
      .clk      (clk),
      .enable   (done_hit),
      .scan_en  (scan_en),
      .gated_clk(done_clk)
    );

    // Store the entry fields
    always_ff @(posedge accept_clk) begin
      row <= accept_row;
      first <= accept_first;
      last <= accept_last;
    end

    // Store the max select results
    always_ff @(posedge select_clk) begin
      max <= select_max;
      swap <= select_swap;
      sum_in <= select_sum;
      source <= select_source;
    end

    // Copy the previous sum of the row into this slot, at select or when its source finishes.
    // The source slot can be reused before this entry starts its merge.
    always_ff @(posedge previous_clk) begin
      if (select_hit_slot) begin
        previous_sum <= select_previous_sum;
      end else begin
        previous_sum <= done_sum;
      end
    end

    // Store the scale and the merged sum
    always_ff @(posedge record_clk) begin
      scale <= record_value;
    end

    always_ff @(posedge done_clk) begin
      sum <= done_sum;
    end

    assign slot_row[slot] = row;
    assign slot_first[slot] = first;
    assign slot_last[slot] = last;
    assign slot_max[slot] = max;
    assign slot_swap[slot] = swap;
    assign slot_sum_in[slot] = sum_in;
    assign slot_previous_sum[slot] = previous_sum;
    assign slot_source[slot] = source;
    assign slot_scale[slot] = scale;
    assign slot_sum[slot] = sum;

    // Track the slot state
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid[slot] <= 1'b0;
        slot_pending[slot] <= 1'b0;
        slot_waiting[slot] <= 1'b0;
        slot_scale_ready[slot] <= 1'b0;
        slot_sum_done[slot] <= 1'b0;
      end else if (accept_slot_hit) begin
        slot_valid[slot] <= 1'b1;
        slot_pending[slot] <= 1'b1;
        slot_scale_ready[slot] <= 1'b0;
        slot_sum_done[slot] <= 1'b0;
      end else begin
        if (select_hit_slot) begin
          slot_waiting[slot] <= select_waiting;
        end else if (source_done) begin
          slot_waiting[slot] <= 1'b0;
        end
        if (start_hit[slot]) begin
          slot_pending[slot] <= 1'b0;
        end
        if (record_hit) begin
          slot_scale_ready[slot] <= 1'b1;
        end
        if (done_hit) begin
          slot_sum_done[slot] <= 1'b1;
        end
      end
    end
  end

  assign pending_update = (slot_pending | accept_hit) & ~start_hit;
  assign pending_next = pending_update != 0;

  // Check that no more than four entries are in flight
  assert property (@(posedge clk) disable iff (core_reset || !checks_enabled)
    !accept || !slot_valid[accept_slot] || slot_sum_done[accept_slot])
    else $error("slot reused before its sum merge finished");

endmodule
