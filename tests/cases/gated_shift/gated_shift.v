// Register behind a clock gate with the scan enable held

module gated_shift (clk, scan_en, enable, d, q);
  input clk, scan_en, enable, d;
  output q;
  wire gated_clock, gate_scan_en, launch_q;

  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(gate_scan_en));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(gate_scan_en), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(gated_clock), .D(launch_q), .QN(q));
endmodule
