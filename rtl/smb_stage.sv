// Statistics input staging

module smb_stage (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reset_request,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        accept_enable_async,

  // Statistics port
  input  logic        stat_valid,
  output logic        stat_ready,
  input  logic [71:0] stat_data,

  // Statistics unit
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [71:0] entry_data,

  output logic        busy
);

  localparam int DEPTH = 4;

  logic        accept_enable;
  logic        port_valid;
  logic [71:0] port_data;
  logic [71:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        popped;
  logic        room;

  // Synchronize the accept enable
  smb_sync #(
    .WIDTH(1)
  ) u_accept_sync (
    .clk     (clk),
    .async_in(accept_enable_async),
    .sync_out(accept_enable)
  );

  // Register the port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= stat_valid & stat_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= stat_data;
  end

  // Write the queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    smb_clock_gate u_gate (
      .clk      (clk),
      .enable   (port_valid && write_pointer[1:0] == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [71:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= port_data;
    end

    assign entries[i] = entry;
  end

  // Present the oldest entry
  assign entry_valid = count != 3'd0;
  assign entry_data = entries[read_pointer[1:0]];
  assign pop = entry_valid & entry_ready;

  // Move the pointers
  assign count_next = count + 3'(port_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      popped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(port_valid);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      popped <= pop;
    end
  end

  // Keep room for an entry taken at this edge, since the port is registered before the queue
  assign room = 4'(count_next) + 4'(stat_valid & stat_ready) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset_request || core_reset) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= accept_enable & room;
    end
  end

  // Report entries not yet inside the statistics unit
  assign busy = port_valid | entry_valid | popped;

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      assert (!port_valid || count != 3'(DEPTH) || pop)
        else $error("statistics staging overflow");
    end
  end

endmodule
