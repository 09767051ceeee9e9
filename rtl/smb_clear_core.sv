// Error flags and clear, core side

module smb_clear_core #(
  parameter int FLAGS = 1
) (
  input  logic             clk,
  input  logic             core_reset,

  // Flag events
  input  logic [FLAGS-1:0] flag_set,
  output logic [FLAGS-1:0] flags,

  // Clear handshake from the fabric
  input  logic             clear_request,
  input  logic [FLAGS-1:0] clear_mask,
  output logic             clear_acknowledge
);

  logic             request;
  logic             request_seen;
  logic             clear;
  logic [FLAGS-1:0] clear_bits;

  // Synchronize the request
  smb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .async_in(clear_request),
    .sync_out(request)
  );

  // Act on a rising request. The fabric holds the mask steady from before the request rises until the acknowledge falls.
  assign clear = request && !request_seen;
  assign clear_bits = clear ? clear_mask : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      request_seen <= request;
      clear_acknowledge <= clear || (clear_acknowledge && request);
    end
  end

  // Keep a flag that sets in the cycle of its clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~clear_bits) | flag_set;
    end
  end

endmodule
