// Output store walk monitor

module smb_store_walk_monitor #(
  parameter int DEPTH
) (
  input logic       clk,
  input logic       core_reset,
  input logic [4:0] count,
  input logic [4:0] read_pointer
);

  logic was_full = 1'b0;

  // Report the oldest entry each time the store fills
  always @(posedge clk) begin
    if (!core_reset && int'(count) == DEPTH && !was_full) begin
      $display("STORE FULL %m oldest entry %0d of %0d", read_pointer, DEPTH);
    end
    was_full = !core_reset && int'(count) == DEPTH;
  end

endmodule

bind smb_slice_outbuf smb_store_walk_monitor #(.DEPTH(STORE_DEPTH)) u_store_walk (
  .clk         (clk),
  .core_reset  (core_reset),
  .count       (store_count),
  .read_pointer(read_pointer)
);
