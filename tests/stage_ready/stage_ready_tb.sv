// Statistics port ready bench

module stage_ready_tb;

  localparam int DEPTH = 4;
  localparam int SETTLE_CYCLES = 6;
  localparam int FULL_CYCLES = 8;
  localparam int PATIENCE = 64;
  localparam int PRINT_LIMIT = 20;
  localparam int RUN_LIMIT = 1000;
  localparam int CYCLE_LIMIT = 20000;

  typedef enum int {
    NEVER,
    EVERY_CYCLE,
    EVEN_CYCLES,
    ODD_CYCLES,
    EVERY_THIRD,
    EVERY_FOURTH,
    RANDOM_THIRD,
    RANDOM_HALF
  } pattern_t;

  typedef enum int {
    MISSED_OFFER,
    LOW_WITH_ROOM,
    HIGH_WHEN_FULL,
    WRONG_ENTRY,
    OVERFLOW,
    RUN_FAULT
  } fault_t;

  logic        clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        accept_enable = 1'b0;
  logic        stat_valid = 1'b0;
  logic        stat_ready;
  logic [71:0] stat_data = '0;
  logic        entry_valid;
  logic        entry_ready = 1'b0;
  logic [71:0] entry_data;
  logic        busy;

  logic [71:0] held [$];
  int          cycle = 0;
  int          run_cycle = 0;
  int          errors = 0;
  int          faults [0:RUN_FAULT];
  bit          checking = 1'b0;
  bit          taken;
  int          run_index = 0;
  int          entry_number;
  int          popped_count;

  int          full_cycles = 0;
  int          refused_full = 0;
  int          short_idle_cycles = 0;
  int          short_offers_taken = 0;

  always #5 clk = !clk;

  smb_stage dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .reset_request      (core_reset),
    .reset_active       (core_reset),
    .scan_en            (1'b0),
    .accept_enable_async(accept_enable),
    .stat_valid         (stat_valid),
    .stat_ready         (stat_ready),
    .stat_data          (stat_data),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_data         (entry_data),
    .busy               (busy)
  );

  function automatic bit active(pattern_t pattern, int index);
    case (pattern)
      EVERY_CYCLE:  return 1'b1;
      EVEN_CYCLES:  return index % 2 == 0;
      ODD_CYCLES:   return index % 2 == 1;
      EVERY_THIRD:  return index % 3 == 0;
      EVERY_FOURTH: return index % 4 == 0;
      RANDOM_THIRD: return $urandom_range(2) == 0;
      RANDOM_HALF:  return $urandom_range(1) == 0;
      default:      return 1'b0;
    endcase
  endfunction

  function automatic logic [71:0] new_entry();
    entry_number++;
    return {8'(run_index), 16'(entry_number), 16'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [71:0] junk();
    return {8'hdd, 32'($urandom), 32'($urandom)};
  endfunction

  // Print the first few errors of each check, and every error of a run
  task automatic report(fault_t fault, string message);
    errors++;
    faults[fault]++;
    if (fault == RUN_FAULT || faults[fault] <= PRINT_LIMIT) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Check the port just before an edge, then follow the queue through it
  // Inputs change just after an edge and are sampled just before the next one, so
  // the bench never races the design's registers.
  task automatic tick();
    bit expected_ready;
    bit popped;

    #7;
    expected_ready = held.size() < DEPTH;
    taken = stat_valid && stat_ready;
    popped = entry_valid && entry_ready;

    // Hold stat_ready to the room rule
    if (checking && stat_ready !== expected_ready) begin
      if (!expected_ready) begin
        report(HIGH_WHEN_FULL, $sformatf("stat_ready high with the queue full (%0d of %0d held)",
                                         held.size(), DEPTH));
      end else if (stat_valid) begin
        report(MISSED_OFFER, $sformatf("entry %0d offered with %0d of %0d held finds stat_ready low",
                                       entry_number, held.size(), DEPTH));
      end else begin
        report(LOW_WITH_ROOM, $sformatf("stat_ready low with %0d of %0d held and no offer", held.size(), DEPTH));
      end
    end

    // Count the states under test
    if (checking) begin
      if (held.size() == DEPTH) full_cycles++;
      if (held.size() == DEPTH && stat_valid && !taken) refused_full++;
      if (held.size() == DEPTH - 1 && !stat_valid && !popped) short_idle_cycles++;
      if (held.size() == DEPTH - 1 && taken && !popped) short_offers_taken++;
    end

    // Compare a popped entry with the oldest one taken
    if (popped) begin
      if (held.size() == 0) begin
        report(WRONG_ENTRY, $sformatf("entry_data %h leaves the queue but was never taken", entry_data));
      end else begin
        if (entry_data !== held[0]) begin
          report(WRONG_ENTRY, $sformatf("entry_data %h leaves the queue, expected %h", entry_data, held[0]));
        end
        void'(held.pop_front());
        popped_count++;
      end
    end

    if (taken) held.push_back(stat_data);
    if (held.size() > DEPTH) begin
      report(OVERFLOW, $sformatf("queue overflow, %0d entries held", held.size()));
    end

    @(posedge clk);
    cycle++;
    run_cycle++;
    #1;
  endtask

  // Offer entries in a pattern and pop them in another, then drain the queue
  // With fill set, entry_ready stays low until the queue has been full for a while.
  // With replace set, an offer that is not taken is withdrawn for good, and the
  // next offer carries a new entry.
  task automatic run(string name, pattern_t offer, pattern_t pop, int count, bit fill, bit replace);
    logic [71:0] current;
    int          taken_count = 0;
    int          withdrawn = 0;
    int          waiting = 0;
    int          start_errors = errors;
    int          start_cycle = cycle;
    bit          filling = fill;
    int          full_left = FULL_CYCLES;
    bit          offering;
    bit          stopped = 1'b0;

    run_index++;
    entry_number = 0;
    popped_count = 0;
    run_cycle = 0;
    current = new_entry();
    $display("stage ready: run %s started at cycle %0d", name, cycle);

    while (taken_count < count && !stopped) begin
      offering = active(offer, run_cycle);
      stat_valid = offering;
      stat_data = offering ? current : junk();
      entry_ready = filling ? 1'b0 : active(pop, run_cycle);

      if (held.size() < DEPTH) waiting++;
      tick();

      if (taken) begin
        taken_count++;
        waiting = 0;
        current = new_entry();
      end else if (offering && replace) begin
        withdrawn++;
        current = new_entry();
      end

      // Release the queue once it has been full for a while
      if (filling && held.size() >= DEPTH) begin
        full_left--;
        if (full_left == 0) filling = 1'b0;
      end

      // Give up on an entry that waits too long
      if (waiting > PATIENCE) begin
        report(RUN_FAULT, $sformatf("run %s: entry %0d never taken in %0d cycles with room in the queue",
                                    name, entry_number, waiting));
        stopped = 1'b1;
      end else if (run_cycle > RUN_LIMIT) begin
        report(RUN_FAULT, $sformatf("run %s: %0d of %0d entries taken in %0d cycles",
                                    name, taken_count, count, run_cycle));
        stopped = 1'b1;
      end
    end

    if (fill && filling && !stopped) begin
      report(RUN_FAULT, $sformatf("run %s: the queue never filled", name));
    end

    // Drain the queue
    stat_valid = 1'b0;
    stat_data = junk();
    entry_ready = 1'b1;
    repeat (DEPTH + 4) tick();
    entry_ready = 1'b0;
    if (held.size() != 0) begin
      report(RUN_FAULT, $sformatf("run %s: %0d taken entries never left the queue", name, held.size()));
      held.delete();
    end
    if (entry_valid !== 1'b0) begin
      report(RUN_FAULT, $sformatf("run %s: entry_valid high after the queue drained", name));
    end

    $display("stage ready: run %s: %0d entries taken, %0d withdrawn, %0d popped in %0d cycles, %0d errors",
             name, taken_count, withdrawn, popped_count, cycle - start_cycle, errors - start_errors);
  endtask

  // Stop a bench that hangs
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("BENCH ERROR cycle %0d: no verdict after %0d cycles", cycle, CYCLE_LIMIT);
    $display("BENCH FAIL %0d errors", errors + 1);
    $finish;
  end

  initial begin
    fault_t fault;

    // Reset, then let the accept enable through its synchronizer
    repeat (4) tick();
    core_reset = 1'b0;
    accept_enable = 1'b1;
    repeat (SETTLE_CYCLES) tick();
    checking = 1'b1;
    repeat (4) tick();

    // Single-cycle offers into a queue that fills, both phases
    run("even_fill_pop_fourth", EVEN_CYCLES, EVERY_FOURTH, 24, 1'b1, 1'b0);
    run("odd_fill_pop_fourth", ODD_CYCLES, EVERY_FOURTH, 24, 1'b1, 1'b0);
    run("even_fill_pop_all", EVEN_CYCLES, EVERY_CYCLE, 24, 1'b1, 1'b0);
    run("odd_fill_pop_all", ODD_CYCLES, EVERY_CYCLE, 24, 1'b1, 1'b0);

    // Other sparse offers and pops
    run("third_fill_pop_odd", EVERY_THIRD, ODD_CYCLES, 24, 1'b1, 1'b0);
    run("fourth_fill_pop_third", EVERY_FOURTH, EVERY_THIRD, 24, 1'b1, 1'b0);
    run("third_pop_fourth", EVERY_THIRD, EVERY_FOURTH, 24, 1'b0, 1'b0);
    run("random_fill_random", RANDOM_THIRD, RANDOM_THIRD, 64, 1'b1, 1'b0);
    run("random_pop_random", RANDOM_HALF, RANDOM_THIRD, 64, 1'b0, 1'b0);

    // Offers withdrawn for good when refused
    run("even_fill_withdraw", EVEN_CYCLES, EVERY_FOURTH, 24, 1'b1, 1'b1);
    run("odd_fill_withdraw", ODD_CYCLES, EVERY_THIRD, 24, 1'b1, 1'b1);
    run("random_fill_withdraw", RANDOM_HALF, RANDOM_THIRD, 64, 1'b1, 1'b1);

    // One entry a cycle
    run("stream_pop_all", EVERY_CYCLE, EVERY_CYCLE, 32, 1'b0, 1'b0);
    run("stream_fill_pop_random", EVERY_CYCLE, RANDOM_HALF, 48, 1'b1, 1'b0);

    // Require every state under test to have been reached
    $display("stage ready: %0d cycles full, %0d offers refused while full", full_cycles, refused_full);
    $display("stage ready: %0d cycles %0d of %0d held without an offer or a pop, %0d offers taken there",
             short_idle_cycles, DEPTH - 1, DEPTH, short_offers_taken);
    if (full_cycles == 0 || refused_full == 0) begin
      report(RUN_FAULT, "the queue was never full against an offer");
    end
    if (short_idle_cycles == 0 || short_offers_taken == 0) begin
      report(RUN_FAULT, "the queue never waited one short of full");
    end

    for (int index = 0; index <= RUN_FAULT; index++) begin
      fault = fault_t'(index);
      if (faults[fault] != 0) $display("stage ready: %0d errors of kind %s", faults[fault], fault.name());
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
