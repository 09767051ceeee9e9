// Max select and scale unit bench

module scale_tb;
  import smb_pkg::*;

  logic                           clk = 1'b0;
  logic                           core_reset = 1'b1;
  logic                           accept = 1'b0;
  logic [63:0]                    accept_word = '0;
  logic [63:0]                    state_word = '0;
  logic                           record_load;
  logic [31:0]                    record_value;
  logic [SLOTS-1:0]               slot_first = '0;
  logic [SLOTS-1:0][ROW_BITS-1:0] slot_row = '0;
  logic [SLOTS-1:0][31:0]         slot_max = '0;
  logic [SLOTS-1:0][31:0]         slot_sum = '0;
  logic [31:0]                    cases [0:1023];
  int                             case_count;
  int                             received;

  always #5 clk = !clk;

  // Leave the slot table empty, so that every entry reads the state word
  smb_stats_scale dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .accept             (accept),
    .accept_slot        (2'd0),
    .accept_row         (6'd0),
    .accept_first       (1'b0),
    .accept_word        (accept_word),
    .state_word         (state_word),
    .state_collision    (1'b0),
    .slot_valid         ('0),
    .slot_row           (slot_row),
    .slot_first         (slot_first),
    .slot_last          ('0),
    .slot_max           (slot_max),
    .slot_swap          ('0),
    .slot_sum_done      ('0),
    .slot_sum           (slot_sum),
    .done               (1'b0),
    .done_slot          (2'd0),
    .done_sum           (32'd0),
    .select_valid       (),
    .select_slot        (),
    .select_max         (),
    .select_swap        (),
    .select_sum         (),
    .select_previous_sum(),
    .select_waiting     (),
    .select_source      (),
    .record_load        (record_load),
    .record_slot        (),
    .record_value       (record_value),
    .scale_valid        (),
    .scale_slot         (),
    .scale_row          (),
    .scale_first        (),
    .scale_last         (),
    .scale_swap         (),
    .scale_value        ()
  );

  // Print every scale value as it leaves
  always @(posedge clk) begin
    if (!core_reset && record_load) begin
      $display("S %08x", record_value);
      received++;
    end
  end

  // Send one entry per case, far enough apart that none overlaps
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("SCALE FAIL: no +cases");
      $finish;
    end
    $readmemh(path, cases);
    if (!$value$plusargs("count=%d", case_count)) begin
      $display("SCALE FAIL: no +count");
      $finish;
    end
    received = 0;
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    for (int index = 0; index < case_count; index++) begin
      @(posedge clk);
      state_word <= {32'h3f80_0000, cases[2 * index]};
      accept_word <= {32'h3f80_0000, cases[2 * index + 1]};
      accept <= 1'b1;
      @(posedge clk);
      accept <= 1'b0;
      repeat (20) @(posedge clk);
    end
    $display("SCALE DONE %0d", received);
    $finish;
  end

endmodule
