// AHB-Lite register block

module smb_ahb_regs #(
  parameter int FLAGS = 1
) (
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  // Core status, not yet synchronized
  input  logic             core_idle,
  input  logic             core_reset,
  input  logic [FLAGS-1:0] core_flags,
  input  logic [15:0]      rows_gray,

  // Error clear
  output logic [FLAGS-1:0] clear_write,
  input  logic             clear_pending,

  output logic             accept_enable
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4201;
  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  CTRL_WORD = 10'h001;
  localparam logic [9:0]  STATUS_WORD = 10'h002;
  localparam logic [9:0]  ERROR_WORD = 10'h003;
  localparam logic [9:0]  ROWS_WORD = 10'h004;

  logic             idle;
  logic             in_reset;
  logic             reset_seen;
  logic [FLAGS-1:0] flags;
  logic [15:0]      gray;
  logic [15:0]      rows_binary;
  logic [15:0]      rows;
  logic             transfer;
  logic             size_ok;
  logic [9:0]       word;
  logic             write_valid;
  logic [9:0]       write_word;
  logic             ctrl_write;
  logic             accept_view;
  logic             pending_view;
  logic [31:0]      read_word;

  // Synchronize the core status
  smb_sync #(
    .WIDTH(FLAGS + 2)
  ) u_status_sync (
    .clk     (hclk),
    .async_in({core_flags, core_reset, core_idle}),
    .sync_out({flags, in_reset, idle})
  );

  smb_sync #(
    .WIDTH(16)
  ) u_rows_sync (
    .clk     (hclk),
    .async_in(rows_gray),
    .sync_out(gray)
  );

  // Convert the row count back to binary
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows_binary[i] = ^(gray >> i);
    end
  end

  // Hold the row count while the core is in reset, because several bits change at once when the core clears its count
  // A fabric reset alone keeps tracking the count, so that the first read after it shows the count reached.
  // With both resets active the copy returns to 0, the value that the core count takes in its reset.
  // The hold starts one hclk edge after CORE_RESET rises, since the count's Gray copy can change up to one clk
  // period before the core's reset does and the copy must take a row that left before rst_n fell.
  always_ff @(posedge hclk) begin
    reset_seen <= in_reset;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn && in_reset) begin
      rows <= 16'd0;
    end else if (!hresetn || !in_reset || !reset_seen) begin
      rows <= rows_binary;
    end
  end

  // Decode the address phase
  assign transfer = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'b010;
  assign word = haddr[11:2];

  // Hold the write for its data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer && hwrite && size_ok;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_word <= word;
    end
  end

  // Write the control register
  assign ctrl_write = write_valid && write_word == CTRL_WORD;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      accept_enable <= 1'b1;
    end else if (ctrl_write) begin
      accept_enable <= hwdata[0];
    end
  end

  // Pass ones written to the error register to the clear
  assign clear_write = (write_valid && write_word == ERROR_WORD) ? hwdata[FLAGS-1:0] : '0;

  // Read through a write in its data phase
  assign accept_view = ctrl_write ? hwdata[0] : accept_enable;
  assign pending_view = clear_pending || clear_write != '0;

  always_comb begin
    read_word = 32'd0;
    case (word)
      ID_WORD: read_word = ID_VALUE;
      CTRL_WORD: read_word[0] = accept_view;
      STATUS_WORD: read_word[2:0] = {pending_view, in_reset, idle};
      ERROR_WORD: read_word[FLAGS-1:0] = flags;
      ROWS_WORD: read_word[15:0] = rows;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (transfer && !hwrite && size_ok) begin
      hrdata <= read_word;
    end else begin
      hrdata <= 32'd0;
    end
  end

  // Answer a size other than a word with the two-cycle error response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (transfer && !size_ok) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

endmodule
