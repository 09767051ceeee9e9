// Slice output buffer

module smb_slice_outbuf
  import smb_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_pop
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  localparam int STORE_DEPTH = OUT_STORE_DEPTH;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [STORE_DEPTH-1:0][31:0] store;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        store_count;
  logic                         head_free;
  logic                         store_empty;
  logic                         head_from_store;
  logic                         head_from_push;
  logic                         store_push;
  logic                         head_clk;

  assign head_free = !out_valid || out_pop;
  assign store_empty = store_count == '0;
  assign head_from_store = head_free && !store_empty;
  assign head_from_push = head_free && store_empty && push;
  assign store_push = push && !head_from_push;

  // Load the head word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (head_from_store || head_from_push) begin
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  smb_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_from_store || head_from_push),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_store) begin
      out_data <= store[read_pointer];
    end else begin
      out_data <= push_data;
    end
  end

  // Write store entries
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry_data;

    assign entry_load = store_push && write_pointer == entry;

    smb_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign store[entry] = entry_data;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
    end else if (store_push) begin
      if (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
    end else if (head_from_store) begin
      if (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_count <= '0;
    end else if (store_push && !head_from_store) begin
      store_count <= store_count + 1'b1;
    end else if (head_from_store && !store_push) begin
      store_count <= store_count - 1'b1;
    end
  end

  // Check the credit rule and the pop handshake
  always_ff @(posedge clk) begin
    if (checks_enabled && !core_reset) begin
      assert (!(store_push && !head_from_store && store_count == COUNT_BITS'(STORE_DEPTH))) else $error("output buffer overflow");
      assert (store_count <= COUNT_BITS'(STORE_DEPTH)) else $error("output store count %0d over %0d words", store_count, STORE_DEPTH);
      assert (!(out_pop && !out_valid)) else $error("out_pop while the output buffer is empty");
    end
  end

endmodule
