// Four-state reset testbench

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF = 625;
  localparam int FABRIC_HALF = 1000;
  localparam int FABRIC_OFFSET = 370;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int CORE_RESET_SETTLE = 8;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] BYTE = 3'b000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         stat_valid = 1'b0;
  logic         stat_ready;
  logic [71:0]  stat_data = 'x;
  logic         din_valid = 1'b0;
  logic         din_ready;
  logic [255:0] din_data = 'x;
  logic [9:0]   din_tag = 'x;
  logic         dout_valid;
  logic         dout_ready = 1'b0;
  logic [127:0] dout_data;
  logic [9:0]   dout_tag;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic [24:0]  scan_out;

  int core_edges = 0;
  int fabric_edges = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_count = 0;
  int mismatch_count = 0;
  int read_count = 0;
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;

  // Clocks, asynchronous to each other
  always #CORE_HALF clk = ~clk;

  initial begin
    #FABRIC_OFFSET;
    forever #FABRIC_HALF hclk = ~hclk;
  end

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge hclk) fabric_edges <= fabric_edges + 1;

  // Single slave on the bus
  assign hready = hreadyout;

  smb_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data (stat_data),
    .din_valid (din_valid),
    .din_ready (din_ready),
    .din_data  (din_data),
    .din_tag   (din_tag),
    .dout_valid(dout_valid),
    .dout_ready(dout_ready),
    .dout_data (dout_data),
    .dout_tag  (dout_tag),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (25'd0),
    .scan_out  (scan_out)
  );

  // Flag any bit that is X or Z
  // The reduction stands in for $isunknown, which Icarus reports wrongly on a concatenation.
  function automatic logic unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Check the core control outputs in the middle of every clk cycle
  // Sampling starts once the reset has had time to pass the synchronizer and reach every register.
  always @(negedge clk) begin
    if (core_released || (!rst_n && core_edges >= CORE_RESET_SETTLE)) begin
      core_samples++;
      if (unknown({stat_ready, din_ready, dout_valid})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("UNKNOWN at %0t ps, clk edge %0d: stat_ready=%b din_ready=%b dout_valid=%b",
                   $time, core_edges, stat_ready, din_ready, dout_valid);
        end
      end else if (!rst_n && {stat_ready, din_ready, dout_valid} != 3'b000) begin
        mismatch_count++;
        $display("MISMATCH at %0t ps: a ready or dout_valid is high during the core reset", $time);
      end
    end
  end

  // Check the AHB control outputs in the middle of every hclk cycle
  always @(negedge hclk) begin
    if (fabric_released || (!hresetn && fabric_edges >= 1)) begin
      fabric_samples++;
      if (unknown({hreadyout, hresp})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("UNKNOWN at %0t ps, hclk edge %0d: hreadyout=%b hresp=%b",
                   $time, fabric_edges, hreadyout, hresp);
        end
      end else if (!hresetn && {hreadyout, hresp} != 2'b10) begin
        mismatch_count++;
        $display("MISMATCH at %0t ps: hreadyout=%b hresp=%b during the fabric reset", $time, hreadyout, hresp);
      end
    end
  end

  // Read one register and compare the data and response
  task automatic ahb_read(input logic [11:0] address, input logic [2:0] size, input logic [31:0] expected,
                          input logic expect_error);
    logic [31:0] data;
    logic error;
    int wait_cycles;
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = size;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    haddr = 'x;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;

    // Wait for the end of the data phase, at most four cycles
    error = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge hclk);
      data = hrdata;
      error = error | (hresp === 1'b1);
      wait_cycles++;
    end while (hreadyout !== 1'b1 && wait_cycles < 4);
    read_count++;
    if (unknown(data)) begin
      unknown_count++;
      $display("UNKNOWN read data at 0x%03h: %h", address, data);
    end else if (error !== expect_error || data !== expected) begin
      mismatch_count++;
      $display("MISMATCH read at 0x%03h size %0d: data %h error %b, expected %h error %b",
               address, size, data, error, expected, expect_error);
    end else if (error) begin
      $display("four state: read 0x%03h size %0d -> %h, ERROR response", address, size, data);
    end else begin
      $display("four state: read 0x%03h size %0d -> %h", address, size, data);
    end
  endtask

  // Apply both resets from power-up at their minimum length
  initial begin
    $display("four state: every register starts unknown");
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #100;
        hresetn = 1'b1;
        fabric_released = 1'b1;
        $display("four state: hresetn released after %0d hclk edges at %0t ps", FABRIC_RESET_CYCLES, $time);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #300;
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("four state: rst_n released after %0d clk edges at %0t ps", CORE_RESET_CYCLES, $time);
      end
    join

    // Idle, then read every register
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("four state: %0d idle clk cycles done, reading the registers", IDLE_CYCLES);
    ahb_read(12'h000, WORD, 32'h534D4201, 1'b0);
    ahb_read(12'h004, WORD, 32'h00000001, 1'b0);
    ahb_read(12'h008, WORD, 32'h00000001, 1'b0);
    ahb_read(12'h00C, WORD, 32'h00000000, 1'b0);
    ahb_read(12'h010, WORD, 32'h00000000, 1'b0);
    ahb_read(12'h100, WORD, 32'h00000000, 1'b0);
    ahb_read(12'h000, BYTE, 32'h00000000, 1'b1);
    ahb_read(12'h008, WORD, 32'h00000001, 1'b0);
    repeat (16) @(posedge clk);

    $display("four state: %0d clk samples, %0d hclk samples, %0d reads", core_samples, fabric_samples, read_count);
    if (core_samples == 0 || fabric_samples == 0 || read_count != 8) begin
      $display("FOUR STATE FAIL: nothing was sampled");
    end else if (unknown_count != 0 || mismatch_count != 0) begin
      $display("FOUR STATE FAIL: %0d unknown, %0d wrong", unknown_count, mismatch_count);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FOUR STATE FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
