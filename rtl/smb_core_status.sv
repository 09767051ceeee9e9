// Core status for the register block

module smb_core_status (
  input  logic        clk,
  input  logic        core_reset,

  // Work still inside each unit
  input  logic        stage_busy,
  input  logic        stat_idle,
  input  logic        stats_output_busy,
  input  logic        broadcast_busy,
  input  logic        issue_busy,
  input  logic        gather_busy,

  input  logic        row_sent,

  output logic        idle,
  output logic [15:0] rows_gray
);

  // Core cycles in reset before the row count may clear
  localparam int CLEAR_AGE = 16;

  logic [5:0]           busy;
  logic [CLEAR_AGE-1:0] reset_history;
  logic [15:0]          rows;

  // Register every busy flag, so that all of them lag their units by the same edge
  always_ff @(posedge clk) begin
    busy <= {stage_busy, !stat_idle, stats_output_busy, broadcast_busy, issue_busy, gather_busy};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= busy == 6'd0;
    end
  end

  // Shift the reset through a delay line instead of a counter, so that it starts from a known state
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[CLEAR_AGE-2:0], core_reset};
  end

  // Count rows sent out, and clear the count only after the fabric holds its copy
  always_ff @(posedge clk) begin
    if (core_reset && reset_history == '1) begin
      rows <= 16'd0;
    end else begin
      rows <= rows + 16'(row_sent);
    end
  end

  // Encode the count for the crossing
  always_ff @(posedge clk) begin
    rows_gray <= rows ^ (rows >> 1);
  end

endmodule
