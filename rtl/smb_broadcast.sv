// Scale record broadcast

module smb_broadcast (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reset_active,
  input  logic        scan_en,

  // Statistics unit records
  input  logic        scale_valid,
  input  logic [1:0]  scale_slot,
  input  logic [5:0]  scale_row,
  input  logic        scale_first,
  input  logic        scale_last,
  input  logic        scale_swap,
  input  logic [31:0] scale_value,
  input  logic        scale_recip_valid,
  input  logic [1:0]  scale_recip_slot,
  input  logic [31:0] scale_recip,

  // Records for the slices and the issue control
  output logic        record_valid,
  output logic [1:0]  record_slot,
  output logic [5:0]  record_row,
  output logic        record_first,
  output logic        record_last,
  output logic        record_swap,
  output logic [31:0] record_value,
  output logic        recip_valid,
  output logic [1:0]  recip_slot,
  output logic [31:0] recip_value,

  output logic        busy
);

  logic        near_valid;
  logic [1:0]  near_slot;
  logic [5:0]  near_row;
  logic        near_first;
  logic        near_last;
  logic        near_swap;
  logic [31:0] near_value;
  logic        near_recip_valid;
  logic [1:0]  near_recip_slot;
  logic [31:0] near_recip;
  logic        near_record_clock;
  logic        near_recip_clock;
  logic        far_record_clock;
  logic        far_recip_clock;

  // Track the valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      near_valid <= 1'b0;
      near_recip_valid <= 1'b0;
      record_valid <= 1'b0;
      recip_valid <= 1'b0;
    end else begin
      near_valid <= scale_valid;
      near_recip_valid <= scale_recip_valid;
      record_valid <= near_valid;
      recip_valid <= near_recip_valid;
    end
  end

  // Register the record beside the statistics unit
  smb_clock_gate u_near_record_gate (
    .clk      (clk),
    .enable   (scale_valid),
    .scan_en  (scan_en),
    .gated_clk(near_record_clock)
  );

  always_ff @(posedge near_record_clock) begin
    near_slot <= scale_slot;
    near_row <= scale_row;
    near_first <= scale_first;
    near_last <= scale_last;
    near_swap <= scale_swap;
    near_value <= scale_value;
  end

  smb_clock_gate u_near_recip_gate (
    .clk      (clk),
    .enable   (scale_recip_valid),
    .scan_en  (scan_en),
    .gated_clk(near_recip_clock)
  );

  always_ff @(posedge near_recip_clock) begin
    near_recip_slot <= scale_recip_slot;
    near_recip <= scale_recip;
  end

  // Register the record in the channel
  smb_clock_gate u_far_record_gate (
    .clk      (clk),
    .enable   (near_valid),
    .scan_en  (scan_en),
    .gated_clk(far_record_clock)
  );

  always_ff @(posedge far_record_clock) begin
    record_slot <= near_slot;
    record_row <= near_row;
    record_first <= near_first;
    record_last <= near_last;
    record_swap <= near_swap;
    record_value <= near_value;
  end

  smb_clock_gate u_far_recip_gate (
    .clk      (clk),
    .enable   (near_recip_valid),
    .scan_en  (scan_en),
    .gated_clk(far_recip_clock)
  );

  always_ff @(posedge far_recip_clock) begin
    recip_slot <= near_recip_slot;
    recip_value <= near_recip;
  end

  assign busy = near_valid | near_recip_valid | record_valid | recip_valid;

  // Check that a record reaches the slice slot registers three edges after it leaves the statistics unit
  assert property (@(posedge clk) disable iff (reset_active) record_valid == $past(scale_valid, 2))
    else $error("scale record broadcast is not two top stages");
  assert property (@(posedge clk) disable iff (reset_active) recip_valid == $past(scale_recip_valid, 2))
    else $error("reciprocal broadcast is not two top stages");

endmodule
