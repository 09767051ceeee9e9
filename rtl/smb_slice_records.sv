// Slice scale record slots

module smb_slice_records
  import smb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 scale_valid,
  input  logic [SLOT_BITS-1:0] scale_slot,
  input  logic [ROW_BITS-1:0]  scale_row,
  input  logic                 scale_first,
  input  logic                 scale_last,
  input  logic                 scale_swap,
  input  logic [31:0]          scale_value,
  input  logic                 scale_recip_valid,
  input  logic [SLOT_BITS-1:0] scale_recip_slot,
  input  logic [31:0]          scale_recip,

  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [ROW_BITS-1:0]  read_row,

  input  logic [SLOT_BITS-1:0] operand_slot,
  output logic                 operand_first,
  output logic                 operand_swap,
  output logic [31:0]          operand_scale,

  input  logic [SLOT_BITS-1:0] normalize_slot,
  output logic                 normalize_last,
  output logic [31:0]          normalize_recip,

  input  logic [SLOT_BITS-1:0] write_slot,
  output logic [ROW_BITS-1:0]  write_row
);

  logic [SLOTS-1:0][ROW_BITS-1:0] row;
  logic [SLOTS-1:0]               first;
  logic [SLOTS-1:0]               last;
  logic [SLOTS-1:0]               swap;
  logic [SLOTS-1:0][31:0]         value;
  logic [SLOTS-1:0][31:0]         recip;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                record_load;
    logic                recip_load;
    logic                record_clk;
    logic                recip_clk;
    logic [ROW_BITS-1:0] slot_row;
    logic                slot_first;
    logic                slot_last;
    logic                slot_swap;
    logic [31:0]         slot_value;
    logic [31:0]         slot_recip;

    // Gate each slot on its own write
    assign record_load = scale_valid && scale_slot == slot;
    assign recip_load = scale_recip_valid && scale_recip_slot == slot;

    smb_clock_gate u_record_gate (
      .clk      (clk),
      .enable   (record_load),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    smb_clock_gate u_recip_gate (
      .clk      (clk),
      .enable   (recip_load),
      .scan_en  (scan_en),
      .gated_clk(recip_clk)
    );

    // Store the record
    always_ff @(posedge record_clk) begin
      slot_row <= scale_row;
      slot_first <= scale_first;
      slot_last <= scale_last;
      slot_swap <= scale_swap;
      slot_value <= scale_value;
    end

    // Store the reciprocal
    always_ff @(posedge recip_clk) begin
      slot_recip <= scale_recip;
    end

    assign row[slot] = slot_row;
    assign first[slot] = slot_first;
    assign last[slot] = slot_last;
    assign swap[slot] = slot_swap;
    assign value[slot] = slot_value;
    assign recip[slot] = slot_recip;
  end

  // Read fields by slot
  assign read_row = row[read_slot];
  assign operand_first = first[operand_slot];
  assign operand_swap = swap[operand_slot];
  assign operand_scale = value[operand_slot];
  assign normalize_last = last[normalize_slot];
  assign normalize_recip = recip[normalize_slot];
  assign write_row = row[write_slot];

endmodule
