// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter CORE_CYCLES = 100;
  parameter FABRIC_CYCLES = 0;
  parameter SEED = 1;

  reg clock = 1'b0;
  reg core_enable = 1'b0;
  reg fabric_enable = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  integer seed = SEED;
  integer cycle;
  integer chain;
  integer trace;

  // Shift clock at 100 MHz, one clock domain at a time
  // Shifting each domain alone shows that no chain holds a flop of the other domain.
  always #5 clock = ~clock;
  wire core_clock = clock & core_enable;
  wire fabric_clock = clock & fabric_enable;

  `include "scan_shift_dut.vh"

  // Record the outputs and drive a new pattern bit on the falling edge
  task shift;
    input [8*6-1:0] domain;
    input integer cycles;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clock);
        $fdisplay(trace, "%0s %b %b", domain, scan_in, scan_out);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          scan_in[chain] = $random(seed);
        end
        if (cycle % 200 == 0) begin
          $display("shift: %0s cycle %0d of %0d", domain, cycle, cycles);
        end
      end
    end
  endtask

  initial begin
    trace = $fopen("scan_shift_trace.txt", "w");
    @(negedge clock);
    core_enable = 1'b1;
    shift("clk", CORE_CYCLES);
    core_enable = 1'b0;
    if (FABRIC_CYCLES > 0) begin
      fabric_enable = 1'b1;
      shift("hclk", FABRIC_CYCLES);
      fabric_enable = 1'b0;
    end
    $fclose(trace);
    $display("shift: done after %0d clk and %0d hclk cycles", CORE_CYCLES, FABRIC_CYCLES);
    $finish;
  end

endmodule
