// Slice accumulator banks

module smb_slice_banks (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,

  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] capture_data
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  localparam int BANKS = 4;

  logic [1:0]             reading_bank;
  logic [BANKS-1:0][63:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic        defer;
    logic        buffer_clk;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_data;
    logic        held_valid;
    logic [7:0]  held_address;
    logic [63:0] held_data;

    assign read_here = read_valid && read_bank == bank;
    assign write_here = write_valid && write_bank == bank;
    assign defer = read_here && write_here;

    // Give the port to the read and hold a clashing write for one cycle
    assign ram_enable = read_here || write_here || held_valid;
    assign ram_write = !read_here;
    assign ram_address = read_here ? read_address : (held_valid ? held_address : write_address);
    assign ram_data = held_valid ? held_data : write_data;

    smb_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_data),
      .read_data (read_data[bank])
    );

    // Fill the write buffer
    always_ff @(posedge clk) begin
      if (core_reset) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= defer;
      end
    end

    smb_clock_gate u_buffer_gate (
      .clk      (clk),
      .enable   (defer),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      held_address <= write_address;
      held_data <= write_data;
    end

    // Check that a held write reaches the bank in the next cycle
    always_ff @(posedge clk) begin
      if (checks_enabled && !core_reset && held_valid) begin
        assert (!read_here) else $error("bank %0d: held write meets a second read", bank);
        assert (!write_here) else $error("bank %0d: held write meets a new write", bank);
      end
    end

    // Check that a held write never holds the word being read
    // A beat's word is read again only 16 beats later, so the held word is never forwarded.
    always_ff @(posedge clk) begin
      if (checks_enabled && !core_reset && defer) begin
        assert (read_address != write_address) else $error("bank %0d: read meets its own held write", bank);
      end
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    reading_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    capture_data <= read_data[reading_bank];
  end

endmodule
