// Output store peak monitor

module smb_store_peak_monitor #(
  parameter int DEPTH
) (
  input logic       clk,
  input logic       core_reset,
  input logic [4:0] count
);

  int peak = 0;

  always @(posedge clk) begin
    if (!core_reset && int'(count) > peak) begin
      peak = int'(count);
    end
  end

  final begin
    $display("STORE PEAK %m %0d of %0d", peak, DEPTH);
  end

endmodule

bind smb_slice_outbuf smb_store_peak_monitor #(.DEPTH(STORE_DEPTH)) u_store_peak (
  .clk       (clk),
  .core_reset(core_reset),
  .count     (store_count)
);
