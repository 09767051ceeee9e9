// Error clear, fabric side

module smb_clear_fabric #(
  parameter int FLAGS = 1
) (
  input  logic             hclk,
  input  logic             hresetn,

  // Ones written to the error register
  input  logic [FLAGS-1:0] clear_write,
  output logic             clear_pending,

  // Clear handshake to the core
  output logic             clear_request,
  output logic [FLAGS-1:0] clear_mask,
  input  logic             clear_acknowledge
);

  // Fabric cycles after reset before a request may start
  localparam int QUIET_CYCLES = 4;

  logic             acknowledge;
  logic [FLAGS-1:0] pending;
  logic [2:0]       quiet;
  logic             start;

  // Synchronize the acknowledge
  smb_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (hclk),
    .async_in(clear_acknowledge),
    .sync_out(acknowledge)
  );

  // Wait after a fabric reset until an acknowledge of a request cut by the reset can no longer arrive
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet <= 3'(QUIET_CYCLES);
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  // Start a request when the last handshake has finished
  assign start = hresetn && !clear_request && !acknowledge && quiet == 3'd0 && pending != '0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= '0;
      clear_request <= 1'b0;
    end else begin
      if (start) begin
        pending <= clear_write;
      end else begin
        pending <= pending | clear_write;
      end
      if (start) begin
        clear_request <= 1'b1;
      end else if (acknowledge) begin
        clear_request <= 1'b0;
      end
    end
  end

  // Hold the mask through a fabric reset, so that a request cut by the reset clears all of its bits or none
  always_ff @(posedge hclk) begin
    if (start) begin
      clear_mask <= pending;
    end
  end

  assign clear_pending = pending != '0 || clear_request || acknowledge;

endmodule
