// Output store walk testbench

module smb_store_walk_tb;

  import smb_pkg::*;

  localparam int OUTPUT_CREDITS = 24;
  localparam int STORE_WORDS = OUT_STORE_DEPTH;
  localparam int CORE_RESET_EDGES = 40;
  localparam int FABRIC_RESET_EDGES = 6;
  localparam int SETTLE_EDGES = 60;
  localparam int STALL_LIMIT = 5000;
  localparam int ERROR_LIMIT = 10;
  localparam int OUTPUT_DEPTH = 4096;
  localparam logic [7:0] END_SEGMENT = 8'hff;
  localparam realtime HCLK_PERIOD_NS = 2.006;

  // Words let out in each hold. One word a hold moves the oldest store entry on by one, and seven
  // words a hold walks the entries again in another order, since 7 and 18 have no common factor.
  localparam int WALKS = 2;
  localparam int WALK_STEP [WALKS] = '{1, 7};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         stat_valid;
  logic         stat_ready;
  logic [71:0]  stat_data;
  logic         din_valid;
  logic         din_ready;
  logic [255:0] din_data;
  logic [9:0]   din_tag;
  logic         dout_valid;
  logic         dout_ready;
  logic [127:0] dout_data;
  logic [9:0]   dout_tag;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Sources from the run's vectors
  int         source_restarts;
  logic       source_hold;
  logic       stat_waiting;
  logic       stat_paused;
  logic       stat_finished;
  int         stat_accepted;
  logic [7:0] segment;
  logic       beat_waiting;
  logic       beat_paused;
  logic       beat_finished;
  int         beat_accepted;
  int         owed;
  int         wrong_accepted;
  int         beat_errors;

  smb_tb_stat_source u_stat_source (
    .clk          (clk),
    .restarts     (source_restarts),
    .hold         (source_hold),
    .idle_chance  (8'd0),
    .idle_go      (1'b0),
    .release_count(0),
    .beats_taken  (beat_accepted),
    .stat_valid   (stat_valid),
    .stat_ready   (stat_ready),
    .stat_data    (stat_data),
    .waiting      (stat_waiting),
    .paused       (stat_paused),
    .finished     (stat_finished),
    .accepted     (stat_accepted),
    .segment      (segment)
  );

  smb_tb_beat_source u_beat_source (
    .clk           (clk),
    .restarts      (source_restarts),
    .hold          (source_hold),
    .idle_chance   (8'd0),
    .idle_go       (1'b0),
    .release_count (0),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_tag       (din_tag),
    .waiting       (beat_waiting),
    .paused        (beat_paused),
    .finished      (beat_finished),
    .accepted      (beat_accepted),
    .owed          (owed),
    .wrong_accepted(wrong_accepted),
    .errors        (beat_errors)
  );

  assign hready = hreadyout;

  string   test_name;
  real     period_ns;
  int      bench_errors;
  int      stall_cycles;
  logic    live;
  int      allowed;
  int      received;
  int      expected;
  int      holds;

  task automatic fail(input string message);
    bench_errors++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
    if (bench_errors + beat_errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_errors + beat_errors);
      $finish;
    end
  endtask

  // Load the expected output beats
  logic [151:0] records [0:OUTPUT_DEPTH-1];

  initial begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      records[i] = {END_SEGMENT, 144'h0};
    end
    $readmemh("tests/cases/store_walk_dout.hex", records);
    expected = 0;
    while (expected < OUTPUT_DEPTH && records[expected][151:144] != END_SEGMENT) begin
      expected++;
    end
  end

  // Drive ready at the falling edge, so that exactly the allowed number of words is taken
  always @(negedge clk) begin
    dout_ready <= live && received < allowed;
  end

  // Compare every word taken with the model
  always @(posedge clk) begin
    if (dout_valid && dout_ready) begin
      if (received >= expected) begin
        fail($sformatf("output beat %0d (tag %03x) beyond the %0d expected", received, dout_tag, expected));
      end else if (dout_tag != records[received][137:128] || dout_data != records[received][127:0]) begin
        fail($sformatf("output beat %0d is tag %03x data %032x, expected tag %03x data %032x",
                       received, dout_tag, dout_data, records[received][137:128], records[received][127:0]));
      end
      received++;
    end
  end

  // Progress watchdog
  always @(posedge clk) begin
    if ((stat_valid && stat_ready) || (din_valid && din_ready) || (dout_valid && dout_ready)) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles > STALL_LIMIT) begin
      $display("BENCH FAIL %s: no transfer for %0d cycles, %0d beats in, %0d of %0d outputs",
               test_name, STALL_LIMIT, beat_accepted, received, expected);
      $finish;
    end
  end

  // Wait until the credits stop a last block and every buffered word has landed, then check that
  // all 24 credits are held, which leaves each slice's store full
  task automatic wait_full();
    int stopped;
    stopped = 0;
    while (stopped < SETTLE_EDGES) begin
      @(posedge clk);
      stopped = (din_valid && !din_ready) ? stopped + 1 : 0;
    end
    holds++;
    if (owed - received != OUTPUT_CREDITS) begin
      fail($sformatf("hold %0d: input stopped with %0d output beats buffered, not the %0d credits",
                     holds, owed - received, OUTPUT_CREDITS));
    end
  endtask

  // Let out a number of words and wait for them
  task automatic take(input int count);
    @(negedge clk);
    allowed = received + count;
    while (received < allowed) begin
      @(posedge clk);
    end
  endtask

  // Walk the oldest store entry round every entry. The store's oldest word moves on by one entry
  // for each word taken on dout while the credits hold the store full.
  task automatic run_walk();
    wait_full();
    $display("%0t: hold %0d, all credits held with nothing taken", $realtime, holds);
    for (int walk = 0; walk < WALKS; walk++) begin
      $display("%0t: walk %0d, %0d words let out in each hold", $realtime, walk, WALK_STEP[walk]);
      for (int step = 0; step < STORE_WORDS; step++) begin
        take(WALK_STEP[walk]);
        wait_full();
        $display("%0t: hold %0d, all credits held after %0d words taken", $realtime, holds, received);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "store_walk";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("%s: clk period %0.3f ns", test_name, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #0.377;
        forever begin
          #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
        end
      end
    join_none

    bench_errors = 0;
    stall_cycles = 0;
    received = 0;
    allowed = 0;
    holds = 0;
    live = 1'b0;
    source_restarts = 0;
    source_hold = 1'b1;
    dout_ready = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 25'h0;

    // Release both resets, the fabric's on an hclk edge
    fork
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge hclk);
        hresetn <= 1'b1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        live = 1'b1;
        source_hold = 1'b0;
      end
    join
    $display("%0t: resets released, dout_ready held low", $realtime);

    if (test_name == "store_walk") begin
      run_walk();
    end else begin
      fail($sformatf("unknown run %s", test_name));
    end

    // Drain the rest at full rate
    $display("%0t: ready released after %0d holds", $realtime, holds);
    take(expected - received);
    repeat (100) @(posedge clk);
    if (!stat_finished || !beat_finished) begin
      fail($sformatf("sources not finished: %0d entries, %0d beats taken", stat_accepted, beat_accepted));
    end
    if (dout_valid) begin
      fail("dout_valid still high after every expected beat was taken");
    end
    if (bench_errors + beat_errors == 0) begin
      $display("%s: %0d output beats checked in %0d holds", test_name, received, holds);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_errors + beat_errors);
    end
    $finish;
  end

  // Limit the simulated time
  initial begin
    #100000;
    $display("BENCH FAIL %s: time limit", test_name);
    $finish;
  end

endmodule
