// Statistics unit testbench

module smb_stats_tb;

  import smb_pkg::*;

  // Edges after a record that the sum merge of its entry still runs, and after the last result that
  // stat_idle may take to rise
  localparam int MERGE_EDGES = 6;
  localparam int IDLE_EDGES = 24;

  // Edges from a record to its slot credit, as the top's issue control returns it at the earliest
  localparam int CREDIT_EDGES = 20;

  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 2000;

  logic                   clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;
  logic                   stat_valid;
  logic                   stat_ready;
  logic [71:0]            stat_data;
  logic                   scale_credit;
  logic                   scale_valid;
  logic [SLOT_BITS-1:0]   scale_slot;
  logic [ROW_BITS-1:0]    scale_row;
  logic                   scale_first;
  logic                   scale_last;
  logic                   scale_swap;
  logic [31:0]            scale_value;
  logic                   scale_recip_valid;
  logic [SLOT_BITS-1:0]   scale_recip_slot;
  logic [31:0]            scale_recip;
  logic                   stat_idle;

  smb_stats dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_data        (stat_data),
    .scale_credit     (scale_credit),
    .scale_valid      (scale_valid),
    .scale_slot       (scale_slot),
    .scale_row        (scale_row),
    .scale_first      (scale_first),
    .scale_last       (scale_last),
    .scale_swap       (scale_swap),
    .scale_value      (scale_value),
    .scale_recip_valid(scale_recip_valid),
    .scale_recip_slot (scale_recip_slot),
    .scale_recip      (scale_recip),
    .stat_idle        (stat_idle)
  );

  string test_name;
  int    seed;
  real   period_ns;
  int    errors;
  int    cycle;
  int    stall_cycles;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Entries taken, in order
  logic [ROW_BITS-1:0] entry_row [$];
  logic                entry_first [$];
  logic                entry_last [$];

  int taken;
  int records;
  int last_taken;
  int recips;
  int record_cycle;
  int result_cycle;
  int merge_checks;
  int nearest_idle;
  int recip_checks;

  // Slots whose reciprocal is due, in record order
  logic [SLOT_BITS-1:0] recip_due [$];

  // Slot credits to return, each with its cycle and the reciprocals it waits for
  int credit_cycle [$];
  int credit_recip [$];
  int last_records;

  // Check the records, the reciprocals and stat_idle, from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (core_reset) begin
      reset_seen = 1'b1;
      taken = 0;
      records = 0;
      last_taken = 0;
      recips = 0;
      last_records = 0;
      record_cycle = -1000;
      result_cycle = -1000;
      entry_row.delete();
      entry_first.delete();
      entry_last.delete();
      recip_due.delete();
    end else if (reset_seen) begin

      // Check stat_idle against the work still inside the unit
      if (stat_idle === 1'b1) begin
        if (taken > records) begin
          fail($sformatf("stat_idle high with %0d entries taken and %0d records sent", taken, records));
        end else if (last_taken > recips) begin
          fail($sformatf("stat_idle high with %0d reciprocals of last blocks still due", last_taken - recips));
        end else if (cycle - record_cycle <= MERGE_EDGES) begin
          fail($sformatf("stat_idle high %0d edges after a record, while its sum merge runs", cycle - record_cycle));
        end
      end else if (stat_idle !== 1'b0) begin
        fail("stat_idle unknown after reset");
      end
      if (taken == records && last_taken > recips) begin
        recip_checks++;
      end
      if (taken == records && last_taken == recips && cycle - record_cycle <= MERGE_EDGES) begin
        merge_checks++;
      end

      // Check that stat_idle rises once all work has left
      if (taken == records && last_taken == recips && cycle - result_cycle > IDLE_EDGES && !stat_idle) begin
        fail($sformatf("stat_idle low %0d edges after the last result", cycle - result_cycle));
      end
      if (stat_idle && cycle - record_cycle < nearest_idle) begin
        nearest_idle = cycle - record_cycle;
      end

      // Count entries
      if (stat_valid && stat_ready) begin
        entry_row.push_back(stat_data[69:64]);
        entry_first.push_back(stat_data[70]);
        entry_last.push_back(stat_data[71]);
        taken++;
        if (stat_data[71]) begin
          last_taken++;
        end
      end

      // Check each record against its entry
      if (scale_valid) begin
        if (entry_row.size() == 0) begin
          fail("record with no entry taken");
        end else begin
          if (scale_slot != SLOT_BITS'(records) || scale_row != entry_row[0] || scale_first != entry_first[0]
              || scale_last != entry_last[0]) begin
            fail($sformatf("record %0d: slot %0d row %0d first %b last %b, expected slot %0d row %0d first %b last %b",
                           records, scale_slot, scale_row, scale_first, scale_last, records % SLOTS, entry_row[0],
                           entry_first[0], entry_last[0]));
          end
          if (entry_last[0]) begin
            recip_due.push_back(scale_slot);
            last_records++;
          end
          credit_cycle.push_back(cycle + CREDIT_EDGES + $urandom % 40);
          credit_recip.push_back(entry_last[0] ? last_records : 0);
          void'(entry_row.pop_front());
          void'(entry_first.pop_front());
          void'(entry_last.pop_front());
        end
        records++;
        record_cycle = cycle;
        result_cycle = cycle;
      end

      // Check each reciprocal against the last-block records
      if (scale_recip_valid) begin
        if (recip_due.size() == 0) begin
          fail("reciprocal with no last-block record");
        end else begin
          if (scale_recip_slot != recip_due[0]) begin
            fail($sformatf("reciprocal for slot %0d, expected slot %0d", scale_recip_slot, recip_due[0]));
          end
          void'(recip_due.pop_front());
        end
        recips++;
        result_cycle = cycle;
      end
    end

    // Progress watchdog
    if ((stat_valid && stat_ready) || scale_valid || scale_recip_valid || core_reset) begin
      stall_cycles = 0;
    end else if (stat_valid) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        $display("BENCH FAIL %s: watchdog, %0d entries taken, %0d records", test_name, taken, records);
        $finish;
      end
    end
  end

  // Return slot credits in record order, each no earlier than its cycle and, for a last block, after its
  // reciprocal
  always @(negedge clk) begin
    #(period_ns / 4.0);
    scale_credit <= 1'b0;
    if (core_reset) begin
      credit_cycle.delete();
      credit_recip.delete();
    end else if (credit_cycle.size() > 0 && cycle >= credit_cycle[0] && recips >= credit_recip[0] && !scale_credit) begin
      scale_credit <= 1'b1;
      void'(credit_cycle.pop_front());
      void'(credit_recip.pop_front());
    end
  end

  // Row state between blocks
  logic row_open [64];

  // Offer one entry and wait for its handshake
  task automatic offer(input logic [5:0] row, input logic last);
    logic [31:0] maximum;
    logic [31:0] sum;
    logic        first;
    maximum = {$urandom % 2 == 0, 8'(120 + $urandom % 12), 23'($urandom)};
    sum = {1'b0, 8'(118 + $urandom % 16), 23'($urandom)};
    first = !row_open[row] || $urandom % 8 == 0;
    row_open[row] = !last;
    @(negedge clk);
    #(period_ns / 4.0);
    stat_valid <= 1'b1;
    stat_data <= {last, first, row, sum, maximum};
    do begin
      @(posedge clk);
    end while (!stat_ready);
    #(period_ns / 4.0);
    stat_valid <= 1'b0;
    stat_data <= '0;
  endtask

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (!(taken == records && last_taken == recips && credit_cycle.size() == 0 && stat_idle)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d entries, %0d records, %0d credits out", limit, taken,
                       records, credit_cycle.size()));
        return;
      end
    end
  endtask

  task automatic apply_reset(input int edges);
    @(negedge clk);
    core_reset = 1'b1;
    stat_valid <= 1'b0;
    repeat (edges) @(posedge clk);
    #(period_ns / 4.0);
    core_reset = 1'b0;
    for (int row = 0; row < 64; row++) begin
      row_open[row] = 1'b0;
    end
  endtask

  initial begin
    logic [5:0] row;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stats_idle";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    errors = 0;
    cycle = 0;
    stall_cycles = 0;
    nearest_idle = 1000;
    merge_checks = 0;
    recip_checks = 0;
    scan_en = 1'b0;
    scan_in = '0;
    stat_valid = 1'b0;
    stat_data = '0;
    scale_credit = 1'b0;
    apply_reset(8);
    $display("%0t: reset released", $realtime);

    // Send single entries from idle, so that the sum merge and reciprocal run with nothing else inside
    for (int i = 0; i < 24; i++) begin
      offer(6'($urandom % 64), i % 2 == 1);
      wait_idle(400);
    end
    $display("%0t: single entries from idle checked", $realtime);

    // Repeat one row back to back, so that each sum merge waits for the one before
    for (int burst = 0; burst < 6; burst++) begin
      row = 6'($urandom % 64);
      for (int i = 0; i < 4; i++) begin
        offer(row, i == 3 || $urandom % 4 == 0);
      end
      wait_idle(600);
    end
    $display("%0t: repeated rows checked", $realtime);

    // Mix rows at random, with a core reset in mid-traffic
    for (int i = 0; i < 120; i++) begin
      offer(6'($urandom % 8), $urandom % 3 == 0);
      if (i == 60) begin
        apply_reset(6);
      end
      repeat ($urandom % 6) @(posedge clk);
    end
    wait_idle(2000);
    $display("%0t: random traffic checked", $realtime);

    if (merge_checks == 0 || recip_checks == 0) begin
      fail($sformatf("stat_idle was not checked during a sum merge (%0d cycles) or a reciprocal (%0d cycles)",
                     merge_checks, recip_checks));
    end
    if (errors == 0) begin
      $display("%s: %0d entries, %0d records, %0d reciprocals since the last reset; stat_idle checked low in %0d cycles after a record and %0d with a reciprocal due, first high %0d edges after a record",
               test_name, taken, records, recips, merge_checks, recip_checks, nearest_idle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL %s: time limit", test_name);
    $finish;
  end

endmodule
