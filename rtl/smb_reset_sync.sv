// Core reset synchronizer

module smb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_request,
  output logic core_reset,
  output logic reset_active
);

  logic reset_synced;

  // Synchronize the reset request
  smb_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .async_in(!rst_n),
    .sync_out(reset_synced)
  );

  // Bypass the synchronizer in test mode so that the tester controls reset directly
  assign reset_request = test_mode ? !rst_n : reset_synced;

  // Register the reset for distribution
  always_ff @(posedge clk) begin
    core_reset <= reset_request;
  end

  // Hold off the assertions until a reset has reached every register, including after power-on
  assign reset_active = !rst_n || reset_request || core_reset;

endmodule
