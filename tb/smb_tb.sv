// Softmax merge buffer testbench

module smb_tb;

  import smb_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00c;
  localparam logic [11:0] ROWS_ADDRESS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h534d_4201;
  localparam logic [2:0] WORD = 3'b010;

  // Reset timing seen at the ports, in clk edges
  localparam int READY_LOW_EDGES = 4;
  localparam int READY_HOLD_EDGES = 3;
  localparam int MIN_CORE_RESET = 32;
  localparam int MIN_FABRIC_RESET = 4;

  // Fabric clock period, in ns
  localparam realtime HCLK_PERIOD_NS = 2.006;

  // Crossing settling times, in ns
  localparam realtime CROSSING_NS = 25.0;
  localparam realtime DRAIN_NS = 100.0;
  localparam realtime ACCEPT_NS = 30.0;
  localparam realtime CLEAR_NS = 100.0;

  // Sink modes
  localparam logic [2:0] SINK_ALWAYS = 3'd0;
  localparam logic [2:0] SINK_RANDOM = 3'd1;
  localparam logic [2:0] SINK_AFTER_VALID = 3'd2;
  localparam logic [2:0] SINK_HELD_LOW = 3'd3;
  localparam logic [2:0] SINK_STOP_AT_LAST_BEAT = 3'd4;

  // Last-block beats that may wait between the din and dout handshakes
  localparam int OUTPUT_CREDITS = 24;

  // Edges from the din handshake of a last-block beat to dout_valid, with the block otherwise empty. A
  // slice with one lane takes one edge more, because the two elements of a word pass the lane in turn.
  localparam int OUTPUT_LATENCY = (LANES == 2) ? 17 : 18;

  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 20000;

  // Design ports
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

  // Source and sink controls
  int         source_restarts;
  logic       source_hold;
  logic [7:0] stat_idle_chance;
  logic [7:0] beat_idle_chance;
  logic       idle_go;
  int         stat_release;
  int         beat_release;
  int         sink_restarts;
  logic [2:0] sink_mode;
  logic [7:0] sink_chance;
  int         last_beats_allowed;
  logic       reset_applied;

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
  int         received;
  int         expected;
  logic       sink_done;
  logic       sink_finished;
  int         sink_errors;

  smb_tb_stat_source u_stat_source (
    .clk          (clk),
    .restarts     (source_restarts),
    .hold         (source_hold),
    .idle_chance  (stat_idle_chance),
    .idle_go      (idle_go),
    .release_count(stat_release),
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
    .idle_chance   (beat_idle_chance),
    .idle_go       (idle_go),
    .release_count (beat_release),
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

  smb_tb_out_sink u_out_sink (
    .clk               (clk),
    .live              (reset_applied),
    .restarts          (sink_restarts),
    .segment           (segment),
    .mode              (sink_mode),
    .ready_chance      (sink_chance),
    .last_beats_allowed(last_beats_allowed),
    .dout_valid        (dout_valid),
    .dout_ready        (dout_ready),
    .dout_data         (dout_data),
    .dout_tag          (dout_tag),
    .received          (received),
    .expected          (expected),
    .done              (sink_done),
    .finished          (sink_finished),
    .errors            (sink_errors)
  );

  string       test_name;
  int          seed;
  real         period_ns;
  int          bench_errors;
  int          core_cycle;
  int          stall_cycles;
  int          last_beats_seen;
  int          master_errors;

  // Report a failure
  task automatic fail(input string message);
    bench_errors++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return bench_errors + beat_errors + sink_errors + master_errors;
  endfunction

  always @(posedge clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      $finish;
    end
  end

  // Track the core reset

  int      reset_low_edges;
  int      reset_high_edges;
  realtime reset_fall_time;
  realtime reset_rise_time;
  int      core_resets;
  int      rows_at_fall;

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end

    // Check readies during a core reset
    if ((!rst_n && reset_low_edges >= READY_LOW_EDGES)
        || (rst_n && reset_high_edges <= (test_mode ? 1 : READY_HOLD_EDGES))) begin
      if (stat_ready !== 1'b0 || din_ready !== 1'b0 || dout_valid !== 1'b0) begin
        fail($sformatf("in core reset (rst_n %b, %0d low edges, %0d high edges): stat_ready %b din_ready %b dout_valid %b",
                       rst_n, reset_low_edges, reset_high_edges, stat_ready, din_ready, dout_valid));
      end
    end

    // Check for unknown outputs
    if (!rst_n && reset_low_edges >= READY_LOW_EDGES) begin
      reset_applied = 1'b1;
    end
    if (reset_applied) begin
      if ((^{stat_ready, din_ready, dout_valid}) === 1'bx) begin
        fail("stat_ready, din_ready or dout_valid unknown after reset");
      end
      if (dout_valid === 1'b1 && (^{dout_data, dout_tag}) === 1'bx) begin
        fail("dout_data or dout_tag unknown while dout_valid");
      end
    end
  end

  // Check that dout holds until taken
  logic         held_valid;
  logic [127:0] held_data;
  logic [9:0]   held_tag;

  always @(posedge clk) begin
    if (held_valid && rst_n && reset_high_edges > 1) begin
      if (!dout_valid || dout_data != held_data || dout_tag != held_tag) begin
        fail($sformatf("dout changed before it was taken: was tag %03x, now valid %b tag %03x",
                       held_tag, dout_valid, dout_tag));
      end
    end
    held_valid <= dout_valid && !dout_ready && rst_n;
    held_data <= dout_data;
    held_tag <= dout_tag;
  end

  // Check the output credit bound
  int most_outstanding;

  always @(posedge clk) begin
    if (rst_n && reset_high_edges > READY_HOLD_EDGES + 1) begin
      if (owed - received > OUTPUT_CREDITS) begin
        fail($sformatf("%0d last-block beats between the din and dout handshakes, more than the %0d output credits",
                       owed - received, OUTPUT_CREDITS));
      end
      if (owed - received > most_outstanding) begin
        most_outstanding = owed - received;
      end
    end
  end

  // Check the edges from a last-block din handshake that finds the output empty to dout_valid. The
  // beat source counts the handshake one edge late, so the start is the edge before it is seen.
  int output_edge;
  int output_start;
  int owed_seen;
  int latency_low;
  int latency_high;
  int latency_checks;

  always @(posedge clk) begin
    int latency;
    output_edge++;
    if (!rst_n) begin
      output_start = -1;
    end else if (owed == owed_seen + 1 && received == owed_seen && !dout_valid && output_start < 0) begin
      output_start = output_edge - 1;
    end else if (dout_valid && output_start >= 0) begin
      latency = output_edge - 1 - output_start;
      if (latency_low < 0 || latency < latency_low) begin
        latency_low = latency;
      end
      if (latency > latency_high) begin
        latency_high = latency;
      end
      if (latency != OUTPUT_LATENCY) begin
        fail($sformatf("dout_valid rose %0d edges after the din handshake of a last-block beat, not %0d",
                       latency, OUTPUT_LATENCY));
      end
      latency_checks++;
      output_start = -1;
    end
    owed_seen = owed;
  end

  // Track activity

  typedef enum logic [1:0] {UNKNOWN, BUSY, DRAINED} activity_t;

  activity_t activity;
  realtime   activity_since;
  int        drained_cycles;

  always @(posedge clk) begin
    activity_t now;
    if (!rst_n || reset_high_edges < 8) begin
      now = UNKNOWN;
    end else if (stat_accepted * BEATS > beat_accepted || owed > received) begin
      now = BUSY;
    end else begin
      now = DRAINED;
    end
    if (now != activity) begin
      activity_since = $realtime;
    end
    activity = now;

    // Release waiting sources after a drain
    if (now == DRAINED && stat_waiting && beat_waiting) begin
      drained_cycles++;
    end else begin
      drained_cycles = 0;
    end
    idle_go <= drained_cycles == 40;
  end

  // Check accept enable
  logic    accept_enable;
  realtime accept_time;

  always @(posedge clk) begin
    if (stat_valid && stat_ready && !accept_enable && $realtime - accept_time > ACCEPT_NS) begin
      fail("stat entry accepted while CTRL.ACCEPT_EN has been 0");
    end
  end

  // Time the last wrong tag
  realtime wrong_time;
  int      wrong_seen;

  always @(posedge clk) begin
    if (wrong_accepted != wrong_seen) begin
      wrong_time = $realtime;
    end
    wrong_seen = wrong_accepted;
  end

  // Offer a block's last beat only in every other cycle while no later entry has been taken, and
  // withdraw it in between. Each time the phase changes, and the beat must be taken within 16 cycles.
  logic periodic_last_beat;
  int   periodic_phase;
  int   periodic_wait;

  always @(posedge clk) begin
    if (periodic_last_beat) begin
      if (rst_n && beat_accepted % BEATS == BEATS - 1 && stat_accepted * BEATS == beat_accepted + 1) begin
        if (periodic_wait == 0) begin
          periodic_phase = 1 - periodic_phase;
        end
        periodic_wait++;
        if (periodic_wait == 16) begin
          fail($sformatf("beat %0d, the last of its block, offered in every other cycle was not taken in 16 cycles",
                         beat_accepted));
          periodic_last_beat = 1'b0;
        end
        #(period_ns * 0.75);
        source_hold = periodic_last_beat && (periodic_wait + periodic_phase) % 2 == 0;
      end else if (periodic_wait > 0) begin
        periodic_wait = 0;
        #(period_ns * 0.75);
        source_hold = 1'b0;
      end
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
      fail($sformatf("no transfer for %0d cycles: %0d entries, %0d beats, %0d of %0d outputs",
                     STALL_LIMIT, stat_accepted, beat_accepted, received, expected));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // Count rows out by reset epoch

  int rows_epoch;
  int rows_in_epoch [0:255];
  int rows_last_epoch;
  int rows_last_value;

  always @(posedge clk) begin
    if (dout_valid && dout_ready && dout_tag[3:0] == 4'hf) begin
      last_beats_seen++;
      if (rst_n) begin
        rows_in_epoch[rows_epoch]++;
      end else begin
        rows_in_epoch[rows_epoch - 1]++;
      end
    end
  end

  // Check a ROWS reading. It may go back only across a core reset, and only to a count the core reached.
  task automatic check_rows(input logic [31:0] value);
    int found;
    found = -1;
    if (value[31:16] != 16'h0) begin
      fail($sformatf("ROWS reads %08x, upper half not zero", value));
    end
    for (int epoch = rows_last_epoch; epoch <= rows_epoch && found < 0; epoch++) begin
      int low;
      low = (epoch == rows_last_epoch) ? rows_last_value : 0;
      if (int'(value[15:0]) >= low && int'(value[15:0]) <= (rows_in_epoch[epoch] & 32'hffff)) begin
        found = epoch;
      end
    end
    if (found < 0) begin
      fail($sformatf("ROWS reads %0d, not a count reached since the last reading %0d (epoch %0d of %0d, %0d rows out)",
                     value[15:0], rows_last_value, rows_last_epoch, rows_epoch, rows_in_epoch[rows_epoch]));
    end else begin
      rows_last_epoch = found;
      rows_last_value = int'(value[15:0]);
    end
  endtask

  // AHB-Lite master

  int               request_number;
  int               request_count;
  logic             request_cancel;
  int               request_reset_edges;
  logic             request_write_in_reset;
  logic [3:0]       request_select;
  logic [3:0]       request_write;
  logic [3:0][11:0] request_address;
  logic [3:0][31:0] request_data;
  logic [3:0][2:0]  request_size;
  logic [3:0][1:0]  request_trans;
  logic             poll_enable;
  int               served;
  logic [3:0]       result_done;
  logic [3:0]       result_error;
  logic [3:0][31:0] result_data;
  logic             done_valid;
  logic             done_write;
  logic [11:0]      done_address;
  logic [31:0]      done_data;
  logic             done_error;
  longint           done_start_ps;

  smb_tb_ahb_master u_ahb_master (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .request_number        (request_number),
    .request_count         (request_count),
    .request_cancel        (request_cancel),
    .request_reset_edges   (request_reset_edges),
    .request_write_in_reset(request_write_in_reset),
    .request_select        (request_select),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_size          (request_size),
    .request_trans         (request_trans),
    .poll_enable           (poll_enable),
    .served                (served),
    .result_done           (result_done),
    .result_error          (result_error),
    .result_data           (result_data),
    .done_valid            (done_valid),
    .done_write            (done_write),
    .done_address          (done_address),
    .done_data             (done_data),
    .done_error            (done_error),
    .done_start_ps         (done_start_ps),
    .errors                (master_errors)
  );

  assign hready = hreadyout;

  task automatic request_clear();
    request_count = 0;
    request_cancel = 1'b0;
    request_reset_edges = 0;
    request_write_in_reset = 1'b0;
    request_select = 4'hf;
    request_write = 4'h0;
    request_address = '0;
    request_data = '0;
    request_size = {4{WORD}};
    request_trans = {4{2'b10}};
  endtask

  task automatic transfer(input int index, input logic write, input logic [11:0] address, input logic [31:0] data);
    request_write[index] = write;
    request_address[index] = address;
    request_data[index] = data;
    if (index >= request_count) begin
      request_count = index + 1;
    end
  endtask

  task automatic request_run();
    @(negedge hclk);
    request_number++;
    while (served != request_number) begin
      @(posedge hclk);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    request_clear();
    transfer(0, 1'b0, address, 32'h0);
    request_run();
    value = result_data[0];
    if (result_error[0]) begin
      fail($sformatf("ERROR response reading %03x", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    request_clear();
    transfer(0, 1'b1, address, value);
    request_run();
    if (result_error[0]) begin
      fail($sformatf("ERROR response writing %03x", address));
    end
  endtask

  // Reset the fabric, then access at once
  task automatic fabric_reset(input int edges, input logic write_in_reset, input logic first_write,
                              input logic [11:0] first_address);
    request_clear();
    request_reset_edges = edges;
    request_write_in_reset = write_in_reset;
    transfer(0, first_write, first_address, 32'h1);
    request_run();
    if (result_error[0]) begin
      fail("ERROR response in the first cycle after hresetn");
    end
  endtask

  // Register expectations

  logic    revision_eco;
  logic    error_known;
  logic    error_value;
  logic    ctrl_value;
  realtime clear_written_time;
  int   fabric_low_edges;
  int   ahb_transfers;

  // Track ERROR.NONFINITE in the ECO revision
  // A non-finite word can set the flag from the din handshake of its beat on, because the gather may
  // take it from the slices well before dout. So every word between the two handshakes is counted.
  realtime nonfinite_entry [$];
  realtime nonfinite_zero_time;
  realtime nonfinite_zero_bound;
  logic    nonfinite_zero_clear;
  logic    nonfinite_zero_firm;
  logic    nonfinite_since_zero;
  realtime nonfinite_sure_time;
  realtime nonfinite_taken_time;
  int      nonfinite_taken;

  function automatic logic bf16_nonfinite(input logic [127:0] data);
    for (int element = 0; element < 8; element++) begin
      if (data[16 * element + 7 +: 8] == 8'hff) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Start from a clear written or a core reset, which has acted by bound_ns
  task automatic nonfinite_zero(input realtime bound_ns, input logic by_clear);
    nonfinite_zero_time = $realtime;
    nonfinite_zero_bound = $realtime + bound_ns;
    nonfinite_zero_clear = by_clear;
    nonfinite_zero_firm = 1'b1;
    nonfinite_since_zero = nonfinite_entry.size() > 0;
    nonfinite_sure_time = -1.0;
  endtask

  // Note non-finite words between the din and dout handshakes, sampled away from the rising edge
  always @(negedge clk) begin
    int in_flight;
    int position;
    if (revision_eco && rst_n && reset_high_edges > READY_HOLD_EDGES) begin
      in_flight = 0;
      for (int i = 0; i < owed - received; i++) begin
        position = u_out_sink.index + i;
        if (position < u_out_sink.DEPTH && bf16_nonfinite(u_out_sink.records[position][127:0])) begin
          in_flight++;
        end
      end
      if (in_flight > 0) begin
        nonfinite_since_zero = 1'b1;
      end
      while (nonfinite_entry.size() < in_flight) begin
        nonfinite_entry.push_back($realtime);
      end
    end
  end

  // Take non-finite beats on dout in order
  always @(posedge clk) begin
    realtime entry;
    if (revision_eco && rst_n && dout_valid && dout_ready && bf16_nonfinite(dout_data)) begin
      entry = (nonfinite_entry.size() > 0) ? nonfinite_entry.pop_front() : $realtime;
      nonfinite_taken++;
      nonfinite_taken_time = $realtime;
      if (entry > nonfinite_zero_bound) begin
        nonfinite_sure_time = $realtime;
      end
    end
  end

  task automatic check_nonfinite(input logic value, input realtime start);
    if (!value && nonfinite_sure_time >= 0.0 && start - nonfinite_sure_time > CROSSING_NS) begin
      fail($sformatf("ERROR.NONFINITE reads 0 %0.1f ns after a non-finite beat was taken on dout",
                     start - nonfinite_sure_time));
    end
    if (value && nonfinite_zero_firm && !nonfinite_since_zero && start > nonfinite_zero_bound) begin
      fail($sformatf("ERROR.NONFINITE reads 1 with no non-finite result since the clear or core reset %0.1f ns before",
                     start - nonfinite_zero_time));
    end
  endtask

  // Check the bus during a fabric reset
  always @(posedge hclk) begin
    if (!hresetn && nonfinite_zero_clear && $realtime < nonfinite_zero_bound) begin
      nonfinite_zero_firm = 1'b0;
    end
    if (!hresetn) begin
      fabric_low_edges++;
      ctrl_value = 1'b1;
      if (!accept_enable) begin
        accept_time = $realtime;
      end
      accept_enable = 1'b1;
    end else begin
      fabric_low_edges = 0;
    end
    if (fabric_low_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("in fabric reset: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (fabric_low_edges == 0 && (^{hreadyout, hresp}) === 1'bx) begin
      fail("hreadyout or hresp unknown");
    end
  end

  // Check completed transfers
  always @(posedge hclk) begin
    if (done_valid && !done_error) begin
      ahb_transfers++;
      if (done_write) begin
        note_write(done_address, done_data);
      end else begin
        check_reading(done_address, done_data, real'(done_start_ps) / 1000.0);
      end
    end
  end

  task automatic note_write(input logic [11:0] address, input logic [31:0] value);
    if (address == CTRL_ADDRESS) begin
      if (accept_enable != value[0]) begin
        accept_time = $realtime;
      end
      ctrl_value = value[0];
      accept_enable = value[0];
    end
    if (address == ERROR_ADDRESS && value[0]) begin
      error_known = 1'b0;
      clear_written_time = $realtime;
    end
    if (address == ERROR_ADDRESS && revision_eco && value[1]) begin
      clear_written_time = $realtime;
      nonfinite_zero(CLEAR_NS, 1'b1);
    end
  endtask

  task automatic check_reading(input logic [11:0] address, input logic [31:0] value, input realtime start);
    if ((^value) === 1'bx) begin
      fail($sformatf("hrdata unknown reading %03x", address));
    end
    case (address)
      ID_ADDRESS: begin
        if (value != ID_VALUE) begin
          fail($sformatf("ID reads %08x", value));
        end
      end
      CTRL_ADDRESS: begin
        if (value != {31'h0, ctrl_value}) begin
          fail($sformatf("CTRL reads %08x, expected %08x", value, {31'h0, ctrl_value}));
        end
      end
      STATUS_ADDRESS: begin
        check_status(value, start);
      end
      ERROR_ADDRESS: begin
        if (value[31:1] != 31'h0 && !(revision_eco && value[31:2] == 30'h0)) begin
          fail($sformatf("ERROR reads %08x, unused bits set", value));
        end
        if (error_known && value[0] != error_value) begin
          fail($sformatf("ERROR.PROTOCOL reads %b, expected %b", value[0], error_value));
        end
        if (revision_eco) begin
          check_nonfinite(value[1], start);
        end
      end
      ROWS_ADDRESS: begin
        check_rows(value);
      end
      default: begin
        if (value != 32'h0) begin
          fail($sformatf("unmapped %03x reads %08x", address, value));
        end
      end
    endcase
  endtask

  task automatic check_status(input logic [31:0] value, input realtime start);
    if (value[31:3] != 29'h0) begin
      fail($sformatf("STATUS reads %08x, unused bits set", value));
    end

    // Check CORE_RESET
    if (!rst_n && start - reset_fall_time > CROSSING_NS && !value[1]) begin
      fail($sformatf("STATUS.CORE_RESET reads 0 %0.1f ns into a core reset", start - reset_fall_time));
    end
    if (rst_n && start - reset_rise_time > CROSSING_NS && value[1]) begin
      fail($sformatf("STATUS.CORE_RESET reads 1 %0.1f ns after the core reset", start - reset_rise_time));
    end

    // Check CLEAR_PENDING
    if (value[2] && start - clear_written_time > CLEAR_NS && rst_n && start - reset_rise_time > CLEAR_NS) begin
      fail($sformatf("STATUS.CLEAR_PENDING reads 1 %0.1f ns after the last clear", start - clear_written_time));
    end

    // Check IDLE
    if (activity == BUSY && start - activity_since > CROSSING_NS && value[0]) begin
      fail($sformatf("STATUS.IDLE reads 1 with %0d entries and %0d beats taken and %0d of %0d outputs given",
                     stat_accepted, beat_accepted, received, owed));
    end
    if (activity == DRAINED && start - activity_since > DRAIN_NS && !value[0]) begin
      fail($sformatf("STATUS.IDLE reads 0 %0.1f ns after all work drained", start - activity_since));
    end
  endtask

  // Sequencing tasks

  // Change bench controls three quarters into a clk cycle, where no rising or falling edge reads them
  task automatic between_edges();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // Change the poller's enable where the AHB master reads nothing
  task automatic set_polling(input logic enable);
    @(negedge hclk);
    poll_enable = enable;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_beats(input int count);
    while (beat_accepted < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_wrong(input int count);
    while (wrong_accepted < count) begin
      @(posedge clk);
    end
  endtask

  // Wait for and release pauses
  task automatic wait_beat_pause();
    do begin
      @(posedge clk);
    end while (!beat_paused);
  endtask

  task automatic release_beats();
    @(posedge clk);
    between_edges();
    beat_release <= beat_release + 1;
    @(posedge clk);
  endtask

  task automatic wait_stat_pause();
    do begin
      @(posedge clk);
    end while (!stat_paused);
  endtask

  task automatic release_stats();
    @(posedge clk);
    between_edges();
    stat_release <= stat_release + 1;
    @(posedge clk);
  endtask

  // Poll a register
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                      input int reads, input string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      ahb_read(address, value);
      if ((value & mask) == want) begin
        return;
      end
    end
    fail($sformatf("%s: %03x still reads %08x after %0d reads", what, address, value, reads));
  endtask

  // Raise the protocol error
  task automatic raise_error();
    int previous;
    wait_beat_pause();
    previous = wrong_accepted;
    error_known = 1'b0;
    release_beats();
    wait_wrong(previous + 1);
    poll(ERROR_ADDRESS, 32'h1, 32'h1, 40, "protocol error not seen");
    error_known = 1'b1;
    error_value = 1'b1;
  endtask

  // Clear the protocol error
  task automatic clear_error();
    ahb_write(ERROR_ADDRESS, 32'h1);
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
    poll(ERROR_ADDRESS, 32'h1, 32'h0, 20, "protocol error not cleared");
    error_known = 1'b1;
    error_value = 1'b0;
  endtask

  // Reset the core for a number of clk edges. The sources withdraw at once and offer the next segment
  // from the fourth edge of the reset, or in the first cycle after it.
  task automatic core_reset(input int edges, input logic offer_in_reset);
    @(posedge clk);
    #(period_ns * (0.2 + 0.006 * ($urandom % 100)));
    core_reset_now(edges, offer_in_reset);
  endtask

  // Reset the core from this moment on
  task automatic core_reset_now(input int edges, input logic offer_in_reset);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    core_resets++;
    nonfinite_entry.delete();
    nonfinite_zero(CROSSING_NS, 1'b0);
    rows_at_fall = rows_in_epoch[rows_epoch];
    rows_epoch++;
    rows_in_epoch[rows_epoch] = 0;
    source_hold = 1'b1;
    source_restarts++;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(posedge clk);
      if (offer_in_reset && edge_count == READY_LOW_EDGES) begin
        #(period_ns * 0.3);
        source_hold = 1'b0;
      end
    end
    #(period_ns * (0.2 + 0.006 * ($urandom % 100)));
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    source_hold = 1'b0;
    sink_restarts++;
    @(posedge clk);
  endtask

  // Finish the run
  task automatic finish_run();
    logic [31:0] value;
    between_edges();
    sink_mode <= SINK_ALWAYS;
    while (!(stat_finished && beat_finished && sink_finished)) begin
      @(posedge clk);
    end
    $display("%0t: all output beats checked, %0d in the last segment", $realtime, received);
    set_polling(1'b0);
    wait_clk(100);
    poll(STATUS_ADDRESS, 32'h7, 32'h1, 100, "not idle at the end");
    ahb_read(ERROR_ADDRESS, value);
    ahb_read(ROWS_ADDRESS, value);
    if (value[15:0] != rows_in_epoch[rows_epoch][15:0]) begin
      fail($sformatf("ROWS reads %0d at the end, %0d rows were sent out", value[15:0], rows_in_epoch[rows_epoch]));
    end
    if (latency_checks == 0) begin
      fail("no last-block beat found the output empty, so the output latency was not checked");
    end
    wait_hclk(2);
    if (total_errors() == 0) begin
      $display("%s: %0d core resets, %0d AHB transfers, at most %0d output beats buffered",
               test_name, core_resets, ahb_transfers, most_outstanding);
      $display("%s: dout_valid rises %0d to %0d edges after a last-block din handshake with the output empty (%0d cases)",
               test_name, latency_low, latency_high, latency_checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // Runs

  // Measure the sustained rate
  task automatic run_workload();
    int first_block;
    int last_block;
    int first_cycle;
    int last_cycle;
    first_block = 16;
    last_block = 240;
    first_cycle = 0;
    last_cycle = 0;
    while (last_cycle == 0) begin
      @(posedge clk);
      if (din_valid && din_ready && beat_accepted == first_block * BEATS) begin
        first_cycle = core_cycle;
      end
      if (din_valid && din_ready && beat_accepted == last_block * BEATS) begin
        last_cycle = core_cycle;
      end
    end
    $display("%0t: blocks %0d to %0d took %0d cycles", $realtime, first_block, last_block,
             last_cycle - first_cycle);
    $display("FIGURE cycles_per_row %0.2f", real'(last_cycle - first_cycle) / real'(last_block - first_block));
  endtask

  // Toggle accept enable under random traffic
  task automatic run_random();
    between_edges();
    stat_idle_chance <= 8'd100;
    beat_idle_chance <= 8'd70;
    sink_mode <= SINK_RANDOM;
    sink_chance <= 8'd150;
    set_polling(1'b1);
    for (int i = 0; i < 6; i++) begin
      wait_hclk(300 + $urandom % 600);
      ahb_write(CTRL_ADDRESS, 32'h0);
      wait_hclk(50 + $urandom % 300);
      ahb_write(CTRL_ADDRESS, 32'h1);
    end
  endtask

  // Vary the output sink
  task automatic run_backpressure();
    int stall;
    between_edges();
    sink_mode <= SINK_RANDOM;
    sink_chance <= 8'd128;

    wait_beat_pause();
    $display("%0t: sink raises ready only after valid", $realtime);
    between_edges();
    sink_mode <= SINK_AFTER_VALID;
    release_beats();

    // Hold ready low twice. One stop fills 18 of the 23 words of each slice's output store, and with
    // one lane the other phases seldom use the store, so the second stop is needed to wrap it.
    for (int trial = 0; trial < 2; trial++) begin
      wait_beat_pause();
      $display("%0t: ready held low through blocks that are not last", $realtime);
      between_edges();
      sink_mode <= SINK_HELD_LOW;
      release_beats();
      stall = 0;
      while (stall < 100) begin
        @(posedge clk);
        stall = (din_valid && !din_ready) ? stall + 1 : 0;
      end
      if (owed - received != OUTPUT_CREDITS) begin
        fail($sformatf("input stopped with %0d output beats buffered, not the %0d credits",
                       owed - received, OUTPUT_CREDITS));
      end
      $display("%0t: input stopped with %0d output beats buffered, ready released", $realtime, owed - received);
      between_edges();
      sink_mode <= SINK_ALWAYS;
    end

    wait_beat_pause();
    $display("%0t: random ready and random valid", $realtime);
    between_edges();
    sink_mode <= SINK_RANDOM;
    stat_idle_chance <= 8'd80;
    beat_idle_chance <= 8'd80;
    release_beats();
  endtask

  // Check the sticky protocol error
  task automatic run_protocol();
    logic [31:0] value;
    error_known = 1'b1;
    error_value = 1'b0;

    wait_beat_pause();
    wait_clk(40);
    ahb_read(ERROR_ADDRESS, value);
    raise_error();
    $display("%0t: a wrong row set the protocol error", $realtime);

    wait_beat_pause();
    ahb_write(ERROR_ADDRESS, 32'h0);
    ahb_write(ERROR_ADDRESS, 32'hffff_fffe);
    ahb_read(ERROR_ADDRESS, value);
    release_beats();
    wait_wrong(3);
    wait_clk(30);
    ahb_read(ERROR_ADDRESS, value);
    clear_error();
    $display("%0t: wrong beat numbers kept it set, and a write of one cleared it", $realtime);

    raise_error();
    wait_clk(30);
    ahb_read(ERROR_ADDRESS, value);
    clear_error();
    $display("%0t: wrong row and beat together", $realtime);

    raise_error();
    wait_wrong(20);
    wait_clk(30);
    ahb_read(ERROR_ADDRESS, value);
    clear_error();
    $display("%0t: every beat of a block wrong", $realtime);
    if (revision_eco) begin
      run_nonfinite();
    end
  endtask

  // Exercise the registers
  task automatic run_ahb();
    logic [31:0] value;
    int          previous;

    // Read reset values and ignored writes
    ahb_read(ID_ADDRESS, value);
    ahb_read(CTRL_ADDRESS, value);
    ahb_write(CTRL_ADDRESS, 32'hffff_fffe);
    ahb_read(CTRL_ADDRESS, value);
    ahb_write(CTRL_ADDRESS, 32'hffff_ffff);
    ahb_read(CTRL_ADDRESS, value);
    ahb_read(STATUS_ADDRESS, value);
    ahb_read(ERROR_ADDRESS, value);
    ahb_read(ROWS_ADDRESS, value);
    ahb_write(ID_ADDRESS, 32'h0);
    ahb_write(STATUS_ADDRESS, 32'hffff_ffff);
    ahb_write(ROWS_ADDRESS, 32'h0000_1234);
    ahb_read(ID_ADDRESS, value);
    ahb_read(ROWS_ADDRESS, value);
    for (int address = 'h14; address < 'h1000; address = address * 2 + 4) begin
      ahb_write(12'(address), 32'hffff_fffe);
      ahb_read(12'(address), value);
    end
    ahb_read(12'hffc, value);
    ahb_read(CTRL_ADDRESS, value);

    // Read right after a write
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      request_clear();
      transfer(0, 1'b1, CTRL_ADDRESS, 32'(bit_value));
      transfer(1, 1'b0, CTRL_ADDRESS, 32'h0);
      request_run();
    end

    // Try every wrong size
    for (int size = 0; size < 8; size++) begin
      if (3'(size) == WORD) begin
        continue;
      end
      request_clear();
      transfer(0, 1'b1, CTRL_ADDRESS, 32'h0);
      transfer(1, 1'b0, ID_ADDRESS, 32'h0);
      transfer(2, 1'b0, CTRL_ADDRESS, 32'h0);
      request_size[0] = 3'(size);
      request_size[1] = 3'(size);
      request_run();
      if (!result_error[0] || !result_error[1] || result_error[2]) begin
        fail($sformatf("HSIZE %0d: responses %b %b %b, expected ERROR, ERROR, OKAY", size, result_error[0],
                       result_error[1], result_error[2]));
      end
    end

    // Hold and cancel behind an ERROR
    request_clear();
    transfer(0, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(1, 1'b1, CTRL_ADDRESS, 32'h0);
    transfer(2, 1'b0, CTRL_ADDRESS, 32'h0);
    request_size[0] = 3'b000;
    request_run();
    request_clear();
    transfer(0, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(1, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(2, 1'b0, CTRL_ADDRESS, 32'h0);
    request_size[0] = 3'b001;
    request_cancel = 1'b1;
    request_run();
    if (result_done[1]) begin
      fail("a transfer cancelled after an ERROR got a data phase");
    end

    // Send transfers that must be ignored
    request_clear();
    transfer(0, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(1, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(2, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(3, 1'b0, CTRL_ADDRESS, 32'h0);
    request_trans[0] = 2'b00;
    request_trans[1] = 2'b01;
    request_select[2] = 1'b0;
    request_run();

    // Send a SEQ transfer
    request_clear();
    transfer(0, 1'b1, CTRL_ADDRESS, 32'h1);
    transfer(1, 1'b0, CTRL_ADDRESS, 32'h0);
    request_trans[0] = 2'b11;
    request_trans[1] = 2'b11;
    request_run();
    $display("%0t: register map, sizes and transfer types checked", $realtime);

    // Raise the protocol error
    error_known = 1'b1;
    error_value = 1'b0;
    wait_beat_pause();
    wait_clk(40);
    ahb_read(ERROR_ADDRESS, value);
    ahb_read(ROWS_ADDRESS, value);
    raise_error();

    // Write ERROR without clearing
    request_clear();
    transfer(0, 1'b1, ERROR_ADDRESS, 32'h1);
    request_size[0] = 3'b000;
    request_run();
    if (!result_error[0]) begin
      fail("byte write of ERROR did not get an ERROR response");
    end
    ahb_write(ERROR_ADDRESS, 32'h0);
    wait_hclk(20);
    ahb_read(ERROR_ADDRESS, value);

    // Read CLEAR_PENDING right after a clear
    request_clear();
    transfer(0, 1'b1, ERROR_ADDRESS, 32'h1);
    transfer(1, 1'b0, STATUS_ADDRESS, 32'h0);
    request_run();
    if (!result_data[1][2]) begin
      fail("STATUS.CLEAR_PENDING not set right after a write of one to ERROR");
    end
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
    poll(ERROR_ADDRESS, 32'h1, 32'h0, 20, "protocol error not cleared");
    error_known = 1'b1;
    error_value = 1'b0;
    $display("%0t: protocol error set and cleared", $realtime);

    // Clear twice back to back
    raise_error();
    request_clear();
    transfer(0, 1'b1, ERROR_ADDRESS, 32'h1);
    transfer(1, 1'b1, ERROR_ADDRESS, 32'h1);
    transfer(2, 1'b0, STATUS_ADDRESS, 32'h0);
    request_run();
    if (!result_data[2][2]) begin
      fail("STATUS.CLEAR_PENDING not set after two clears");
    end
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clears not finished");
    poll(ERROR_ADDRESS, 32'h1, 32'h0, 20, "protocol error not cleared");
    error_known = 1'b1;
    error_value = 1'b0;

    // Set the flag again while a clear crosses. The wrong tag comes a little later in each trial, and a
    // second clear written after it was taken must clear it, whether or not the first still crosses.
    for (int delay = 0; delay < 10; delay++) begin
      wait_beat_pause();
      ahb_write(ERROR_ADDRESS, 32'h1);
      wait_clk(delay);
      previous = wrong_accepted;
      release_beats();
      ahb_write(ERROR_ADDRESS, 32'h1);
      wait_wrong(previous + 1);
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clears not finished");
      error_known = clear_written_time > wrong_time;
      error_value = 1'b0;
      ahb_read(ERROR_ADDRESS, value);
      if (value[0]) begin
        clear_error();
      end
    end
    $display("%0t: clears written while an earlier one crossed were kept", $realtime);

    // Take a wrong tag later and later after a clear. The request rises within an hclk cycle of the write
    // and the core acts on it within three clk edges, so a flag that sets after that must survive the rest
    // of the handshake.
    for (int delay = 0; delay < 24; delay++) begin
      wait_beat_pause();
      ahb_write(ERROR_ADDRESS, 32'h1);
      wait_clk(delay);
      previous = wrong_accepted;
      release_beats();
      wait_wrong(previous + 1);
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
      ahb_read(ERROR_ADDRESS, value);
      if (!value[0] && wrong_time > clear_written_time + HCLK_PERIOD_NS + 4.0 * period_ns) begin
        fail($sformatf("protocol error from a wrong tag %0.3f ns after a clear was cleared by it",
                       wrong_time - clear_written_time));
      end
      $display("%0t: wrong tag %0.3f ns after a clear, ERROR.PROTOCOL %0d", $realtime,
               wrong_time - clear_written_time, value[0]);
      if (value[0]) begin
        clear_error();
      end
      error_known = 1'b1;
      error_value = 1'b0;
    end
    $display("%0t: flags set after a clear had acted were kept", $realtime);

    // Clear while wrong tags arrive
    wait_beat_pause();
    previous = wrong_accepted;
    release_beats();
    ahb_write(ERROR_ADDRESS, 32'h1);
    wait_hclk(2);
    ahb_write(ERROR_ADDRESS, 32'h1);
    wait_wrong(previous + BEATS);
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clears not finished");
    ahb_read(ERROR_ADDRESS, value);
    raise_error();
    clear_error();
    $display("%0t: clears while the flag sets checked", $realtime);

    // Drain with accept enable cleared
    wait_beat_pause();
    wait_stat_pause();
    ahb_write(CTRL_ADDRESS, 32'h0);
    wait_clk(40);

    // Read IDLE while entries are taken and none of their beats is sent
    ahb_read(STATUS_ADDRESS, value);
    if (value[0] || stat_accepted * BEATS <= beat_accepted) begin
      fail($sformatf("STATUS reads %08x with %0d entries taken and %0d beats sent", value, stat_accepted,
                     beat_accepted));
    end
    previous = stat_accepted;
    release_stats();
    release_beats();
    poll(STATUS_ADDRESS, 32'h1, 32'h1, 400, "not idle with accept enable cleared");
    if (stat_accepted != previous || beat_accepted != stat_accepted * BEATS || received != owed) begin
      fail($sformatf("idle with accept enable cleared, but %0d of %0d entries, %0d beats, %0d of %0d outputs",
                     stat_accepted, previous, beat_accepted, received, owed));
    end
    if (stat_ready || !stat_valid) begin
      fail($sformatf("stat_valid %b stat_ready %b with accept enable cleared", stat_valid, stat_ready));
    end
    wait_clk(50);
    ahb_write(CTRL_ADDRESS, 32'h1);
    $display("%0t: accept enable cleared and set with entries queued", $realtime);
  endtask

  // ECO revision: wait for non-finite beats on dout and for the output to drain
  task automatic wait_nonfinite(input int count);
    while (nonfinite_taken < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_outputs();
    while (received != owed) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_error(input logic [1:0] want, input string what);
    poll(ERROR_ADDRESS, 32'h3, {30'h0, want}, 40, what);
  endtask

  // Release the next block, which has non-finite results, and wait for its flag
  task automatic raise_nonfinite(input int beats, input logic [1:0] want, input string what);
    int previous;
    wait_beat_pause();
    previous = nonfinite_taken;
    release_beats();
    wait_nonfinite(previous + beats);
    expect_error(want, what);
  endtask

  task automatic clear_flags(input logic [1:0] mask, input logic [1:0] want, input string what);
    ahb_write(ERROR_ADDRESS, {30'h0, mask});
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
    expect_error(want, what);
    error_known = 1'b1;
    error_value = want[0];
  endtask

  // Check the non-finite flag of the ECO revision
  task automatic run_nonfinite();
    logic [31:0] value;
    int          previous;
    int          kept;
    int          cleared;
    realtime     written;
    realtime     taken;

    // Set the flag from each slice in turn, keep it over a finite block, then clear it
    for (int slice = 0; slice < 4; slice++) begin
      wait_beat_pause();
      wait_outputs();
      expect_error(2'b00, "ERROR not 0 before a non-finite result");
      raise_nonfinite(1, 2'b10, $sformatf("non-finite result in slice %0d not flagged", slice));
      wait_beat_pause();
      wait_outputs();
      ahb_read(ERROR_ADDRESS, value);
      if (value[1:0] != 2'b10) begin
        fail($sformatf("ERROR reads %08x after a finite block, ERROR.NONFINITE not kept", value));
      end
      clear_flags(2'b10, 2'b00, "ERROR.NONFINITE not cleared");
      $display("%0t: slice %0d set ERROR.NONFINITE, which stayed set over a finite block and cleared", $realtime,
               slice);
    end

    // Send the largest finite values, which must not set it
    release_beats();
    wait_beat_pause();
    wait_outputs();
    expect_error(2'b00, "ERROR.NONFINITE set by finite results");
    $display("%0t: largest finite BF16 results left ERROR at 0", $realtime);

    // Clear each flag while the other is set, then write zero, then clear both
    raise_error();
    raise_nonfinite(1, 2'b11, "ERROR.NONFINITE not set beside ERROR.PROTOCOL");
    ahb_write(ERROR_ADDRESS, 32'h1);
    poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
    expect_error(2'b10, "a clear of ERROR.PROTOCOL changed ERROR.NONFINITE");
    error_known = 1'b1;
    error_value = 1'b0;
    raise_error();
    clear_flags(2'b10, 2'b01, "a clear of ERROR.NONFINITE changed ERROR.PROTOCOL");
    raise_nonfinite(1, 2'b11, "ERROR.NONFINITE not set again");
    ahb_write(ERROR_ADDRESS, 32'h0);
    wait_hclk(20);
    expect_error(2'b11, "a write of zero changed ERROR");
    clear_flags(2'b11, 2'b00, "ERROR not cleared by a write of 3");
    $display("%0t: each flag cleared alone with the other set", $realtime);

    // Clear while the flag sets again. Each block sets it with its first beat and again with its last,
    // and the clear is written later in each trial. The write's data phase ends at most one hclk cycle
    // before it returns, its request rises within the next hclk cycle and the core acts within four clk
    // edges. A word sets the flag at most three edges before dout takes it.
    kept = 0;
    cleared = 0;
    for (int trial = 0; trial < 17; trial++) begin
      wait_beat_pause();
      previous = nonfinite_taken;
      release_beats();
      wait_clk(12 + 3 * trial);
      ahb_write(ERROR_ADDRESS, 32'h2);
      written = $realtime;
      wait_nonfinite(previous + 2);
      taken = nonfinite_taken_time;
      wait_outputs();
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear not finished");
      ahb_read(ERROR_ADDRESS, value);
      if (taken - 3.0 * period_ns > written + HCLK_PERIOD_NS + 4.0 * period_ns) begin
        kept++;
        if (!value[1]) begin
          fail($sformatf("non-finite beat taken %0.3f ns after a clear was cleared by it", taken - written));
        end
      end else if (taken < written - HCLK_PERIOD_NS - period_ns) begin
        cleared++;
        if (value[1]) begin
          fail($sformatf("clear written %0.3f ns after the last non-finite beat left ERROR.NONFINITE set",
                         written - taken));
        end
      end
      $display("%0t: last non-finite beat %0.3f ns after a clear, ERROR.NONFINITE %0d", $realtime, taken - written,
               value[1]);
    end
    if (kept == 0 || cleared == 0) begin
      fail($sformatf("clear sweep reached %0d trials with the flag set after the clear and %0d before it", kept,
                     cleared));
    end
    if (value[1]) begin
      clear_flags(2'b10, 2'b00, "ERROR.NONFINITE not cleared");
    end

    // Reset the core alone with both flags set, and read during it and in the first cycle after it
    raise_nonfinite(1, 2'b10, "ERROR.NONFINITE not set");
    raise_error();
    wait_beat_pause();
    error_known = 1'b0;
    fork
      core_reset(MIN_CORE_RESET, 1'b0);
      begin
        wait (!rst_n);
        wait_hclk(12);
        ahb_read(ERROR_ADDRESS, value);
        if (value[1:0] != 2'b00) begin
          fail($sformatf("ERROR reads %08x %0.1f ns into a core reset", value, $realtime - reset_fall_time));
        end
        wait (rst_n);
        ahb_read(ERROR_ADDRESS, value);
        if (value[1:0] != 2'b00) begin
          fail($sformatf("ERROR reads %08x in the first cycle after a core reset", value));
        end
      end
    join

    // Read again once the core has left reset, since the flags must not come back
    wait_hclk(40);
    ahb_read(ERROR_ADDRESS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("ERROR reads %08x %0.1f ns after a core reset", value, $realtime - reset_rise_time));
    end
    error_known = 1'b1;
    error_value = 1'b0;
    $display("%0t: both flags read during and after a core reset", $realtime);

    // Reset the fabric alone with both flags set, and read ERROR in the first cycle after it
    raise_nonfinite(1, 2'b10, "ERROR.NONFINITE not set after a core reset");
    raise_error();
    fabric_reset(MIN_FABRIC_RESET, 1'b1, 1'b0, ERROR_ADDRESS);
    if (result_data[0][1:0] != 2'b11) begin
      fail($sformatf("ERROR reads %08x in the first cycle after a fabric reset", result_data[0]));
    end
    $display("%0t: a fabric reset kept both flags", $realtime);

    // Take a non-finite beat while the fabric is in reset
    clear_flags(2'b10, 2'b01, "ERROR.NONFINITE not cleared");
    wait_beat_pause();
    previous = nonfinite_taken;
    release_beats();
    fabric_reset(40, 1'b0, 1'b0, ERROR_ADDRESS);
    if (nonfinite_taken == previous) begin
      fail("no non-finite beat was taken during the fabric reset");
    end
    if (result_data[0][1:0] != 2'b11) begin
      fail($sformatf("ERROR reads %08x after a non-finite beat was taken in a fabric reset", result_data[0]));
    end
    $display("%0t: a non-finite beat taken in a fabric reset set the flag", $realtime);

    // Cut a clear of both flags with a fabric reset, which must act in full or not at all
    for (int offset = 0; offset < 4; offset++) begin
      raise_error();
      raise_nonfinite(1, 2'b11, "both flags not set");
      request_clear();
      transfer(0, 1'b1, ERROR_ADDRESS, 32'h3);
      for (int i = 1; i <= offset; i++) begin
        transfer(i, 1'b0, ID_ADDRESS, 32'h0);
      end
      request_run();
      fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, STATUS_ADDRESS);
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear pending after a fabric reset");
      ahb_read(ERROR_ADDRESS, value);
      if (value[1:0] == 2'b01 || value[1:0] == 2'b10) begin
        fail($sformatf("a clear of both flags cut by a fabric reset left ERROR at %08x", value));
      end
      error_known = 1'b1;
      error_value = value[0];
      $display("%0t: a fabric reset %0d transfers after a clear of both flags left ERROR at %0d", $realtime,
               offset, value[1:0]);
    end
  endtask

  // Reset the core alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] value;
    between_edges();
    sink_mode <= SINK_RANDOM;
    sink_chance <= 8'd180;
    beat_idle_chance <= 8'd25;
    set_polling(1'b1);
    for (int trial = 0; trial < 4; trial++) begin
      wait_beats(60 + $urandom % 200);
      if (trial == 2) begin
        $display("%0t: test_mode set, so rst_n bypasses the synchronizer", $realtime);
        between_edges();
        test_mode <= 1'b1;
      end
      $display("%0t: core reset %0d after %0d beats", $realtime, trial, beat_accepted);
      fork
        core_reset(MIN_CORE_RESET + $urandom % 20, trial == 1);
        begin
          wait (!rst_n);
          wait_hclk(2);

          // Write a clear during the reset, which must complete after it
          ahb_write(ERROR_ADDRESS, 32'h1);
          wait_hclk(10);
          ahb_read(STATUS_ADDRESS, value);
          ahb_read(ROWS_ADDRESS, value);
          wait (rst_n);
          ahb_read(STATUS_ADDRESS, value);
          ahb_read(CTRL_ADDRESS, value);
        end
      join
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "clear written during a core reset not finished");
      ahb_read(ERROR_ADDRESS, value);
      if (value[0]) begin
        fail("ERROR.PROTOCOL set after a core reset");
      end
      error_known = 1'b1;
      error_value = 1'b0;
      if (trial == 3) begin
        wait_clk(50);
        between_edges();
        test_mode <= 1'b0;
      end
    end
  endtask

  // Reset the fabric alone in mid-traffic
  task automatic run_reset_fabric();
    logic [31:0] value;
    error_known = 1'b1;
    error_value = 1'b0;
    set_polling(1'b1);

    // Keep the flag across a fabric reset
    raise_error();
    ahb_write(CTRL_ADDRESS, 32'h0);
    wait_clk(100);
    fabric_reset(6, 1'b1, 1'b0, CTRL_ADDRESS);
    ahb_read(ERROR_ADDRESS, value);
    $display("%0t: a fabric reset kept the protocol error and set accept enable", $realtime);

    // Reset the fabric while a clear crosses
    for (int offset = 0; offset < 4; offset++) begin
      request_clear();
      transfer(0, 1'b1, ERROR_ADDRESS, 32'h1);
      for (int i = 1; i <= offset; i++) begin
        transfer(i, 1'b0, ID_ADDRESS, 32'h0);
      end
      request_run();
      fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, STATUS_ADDRESS);
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear pending after a fabric reset");
      ahb_read(ERROR_ADDRESS, value);
      $display("%0t: a fabric reset %0d transfers after a clear left ERROR at %0d", $realtime, offset, value[0]);
    end
    clear_error();

    // Clear after a fabric reset
    raise_error();
    fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, ERROR_ADDRESS);
    clear_error();

    // Reset the fabric in mid-traffic
    for (int trial = 0; trial < 4; trial++) begin
      wait_hclk(50 + $urandom % 200);
      fabric_reset(MIN_FABRIC_RESET + $urandom % 4, trial[0], trial[1], trial[1] ? CTRL_ADDRESS : ROWS_ADDRESS);
    end
    $display("%0t: fabric resets in mid-traffic done", $realtime);
  endtask

  // Apply minimum-length resets
  task automatic run_reset_min();
    logic [31:0] value;
    int          rows_before;
    int          previous;
    error_known = 1'b1;
    error_value = 1'b0;

    // Reset each domain alone
    while (!(stat_waiting && beat_waiting && sink_done)) begin
      @(posedge clk);
    end
    core_reset(MIN_CORE_RESET, 1'b0);
    wait_beats(20 + $urandom % 100);
    core_reset(MIN_CORE_RESET, 1'b0);
    wait_beats(30 + $urandom % 40);
    fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, STATUS_ADDRESS);
    wait_beats(90 + $urandom % 40);
    core_reset(MIN_CORE_RESET, 1'b1);
    $display("%0t: each reset alone at its minimum length", $realtime);

    // Sweep core resets across a row count
    set_polling(1'b1);
    between_edges();
    sink_mode <= SINK_STOP_AT_LAST_BEAT;
    for (int offset = 0; offset < 17; offset++) begin
      last_beats_allowed <= last_beats_seen;
      while (!(received == BEATS - 1 && dout_valid && dout_tag[3:0] == 4'hf)) begin
        @(posedge clk);
      end
      rows_before = rows_in_epoch[rows_epoch];
      fork
        begin
          wait_clk(6);
          last_beats_allowed <= last_beats_seen + 1;
        end
        begin
          wait_clk(offset);
          core_reset(MIN_CORE_RESET, 1'b0);
        end
      join
      $display("%0t: core reset %0d edges from the last beat of a row, rows %0d then %0d", $realtime, offset - 6,
               rows_before, rows_in_epoch[rows_epoch - 1]);
    end
    set_polling(1'b0);
    between_edges();
    sink_mode <= SINK_ALWAYS;

    // Sweep core resets across a clear
    for (int offset = 0; offset < 12; offset++) begin
      raise_error();
      ahb_write(ERROR_ADDRESS, 32'h1);
      wait_clk(offset);
      core_reset(MIN_CORE_RESET, 1'b0);
      error_known = 1'b1;
      error_value = 1'b0;
      poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear pending after a core reset");
      ahb_read(ERROR_ADDRESS, value);
    end
    $display("%0t: core resets across error clears done", $realtime);

    // Sweep fabric resets across a row count
    set_polling(1'b1);
    between_edges();
    sink_mode <= SINK_STOP_AT_LAST_BEAT;
    for (int offset = 0; offset < 10; offset++) begin
      @(posedge clk);
      last_beats_allowed <= last_beats_seen;
      wait_beat_pause();
      release_beats();
      while (!(dout_valid && dout_tag[3:0] == 4'hf && received % BEATS == BEATS - 1)) begin
        @(posedge clk);
      end
      @(posedge hclk);
      @(posedge clk);
      last_beats_allowed <= last_beats_seen + 1;
      repeat (offset % 5) @(posedge hclk);
      fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, ROWS_ADDRESS);
    end
    set_polling(1'b0);
    between_edges();
    sink_mode <= SINK_ALWAYS;
    $display("%0t: fabric resets across row count changes done", $realtime);

    // Sweep fabric resets across a clear
    for (int offset = 0; offset < 10; offset++) begin
      raise_error();
      if (offset % 2 == 0) begin
        fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, ERROR_ADDRESS);
        wait_hclk(10);
        ahb_read(ERROR_ADDRESS, value);
        clear_error();
      end else begin
        request_clear();
        transfer(0, 1'b1, ERROR_ADDRESS, 32'h1);
        for (int i = 1; i <= offset / 2; i++) begin
          transfer(i, 1'b0, ID_ADDRESS, 32'h0);
        end
        request_run();
        fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, STATUS_ADDRESS);
        poll(STATUS_ADDRESS, 32'h4, 32'h0, 60, "error clear pending after a fabric reset");
        ahb_read(ERROR_ADDRESS, value);
        if (value[0]) begin
          clear_error();
        end
        error_known = 1'b1;
        error_value = 1'b0;
      end
    end
    $display("%0t: fabric resets across error clears done", $realtime);

    // Reset both domains together
    wait_beat_pause();
    previous = beat_accepted;
    release_beats();
    wait_beats(previous + 20 + $urandom % 80);
    fork
      core_reset(MIN_CORE_RESET, 1'b0);
      begin
        wait_clk($urandom % 8);
        fabric_reset(MIN_FABRIC_RESET, 1'b0, 1'b0, STATUS_ADDRESS);
      end
    join
    $display("%0t: both resets together", $realtime);

    // Reset the core at phases across the cycle after the dout handshake of a row's last beat.
    // While CORE_RESET reads 1, ROWS must count every row whose last beat left before rst_n fell.
    set_polling(1'b0);
    for (int trial = 0; trial < 12; trial++) begin
      int seen;
      seen = last_beats_seen;
      do begin
        @(posedge clk);
        #(period_ns * 0.02);
      end while (last_beats_seen == seen);
      #(period_ns * (0.03 + 0.075 * trial));
      fork
        core_reset_now(MIN_CORE_RESET, 1'b0);
        begin
          poll(STATUS_ADDRESS, 32'h2, 32'h2, 10, "CORE_RESET not seen in a core reset");
          ahb_read(ROWS_ADDRESS, value);
          if (int'(value[15:0]) < rows_at_fall) begin
            fail($sformatf("ROWS reads %0d in a core reset, but %0d rows had left before rst_n fell",
                           value[15:0], rows_at_fall));
          end
        end
      join
    end
    $display("%0t: core resets across the cycle after a row's last beat done", $realtime);
  endtask

  // Main sequence

  initial begin
    int    core_reset_edges;
    string revision_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("revision=%s", revision_name)) begin
      revision_name = "base";
    end
    revision_eco = revision_name == "eco";
    $timeformat(-9, 3, " ns", 0);
    $display("%s: seed %0d, clk period %0.3f ns, %s revision", test_name, seed, period_ns, revision_name);
    void'($urandom(seed));

    // Start the clocks, with hclk 0.3% slow so that its phase against clk drifts. Both start low from
    // their declarations, so that no falling edge is seen at time zero.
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
    core_cycle = 0;
    stall_cycles = 0;
    last_beats_seen = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    reset_fall_time = 0.0;
    reset_rise_time = 0.0;
    core_resets = 0;
    reset_applied = 1'b0;
    held_valid <= 1'b0;
    held_data <= 128'h0;
    held_tag <= 10'h0;
    most_outstanding = 0;
    output_edge = 0;
    output_start = -1;
    owed_seen = 0;
    latency_checks = 0;
    latency_low = -1;
    latency_high = -1;
    activity = UNKNOWN;
    activity_since = 0.0;
    drained_cycles = 0;
    accept_enable = 1'b1;
    accept_time = 0.0;
    rows_epoch = 0;
    for (int i = 0; i < 256; i++) begin
      rows_in_epoch[i] = 0;
    end
    rows_last_epoch = 0;
    rows_last_value = 0;
    error_known = 1'b1;
    error_value = 1'b0;
    ctrl_value = 1'b1;
    clear_written_time = 0.0;
    nonfinite_taken = 0;
    nonfinite_taken_time = 0.0;
    nonfinite_zero_time = 0.0;
    nonfinite_zero_bound = 0.0;
    nonfinite_zero_clear = 1'b0;
    nonfinite_zero_firm = 1'b0;
    nonfinite_since_zero = 1'b0;
    nonfinite_sure_time = -1.0;
    wrong_time = 0.0;
    wrong_seen = 0;
    fabric_low_edges = 0;
    ahb_transfers = 0;
    poll_enable = 1'b0;
    request_number = 0;
    request_clear();

    source_restarts = 0;
    source_hold = 1'b1;
    periodic_last_beat = 1'b0;
    periodic_phase = 0;
    periodic_wait = 0;
    rows_at_fall = 0;
    stat_idle_chance <= 8'd0;
    beat_idle_chance <= 8'd0;
    idle_go <= 1'b0;
    stat_release <= 0;
    beat_release <= 0;
    sink_restarts = 0;
    sink_mode <= SINK_ALWAYS;
    sink_chance <= 8'd255;
    last_beats_allowed <= 0;

    rst_n = 1'b0;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= 25'h0;

    // Release the power-up resets, at their minimum length in reset_min. The ahb run writes CTRL in the
    // first cycle after hresetn.
    core_reset_edges = (test_name == "reset_min") ? MIN_CORE_RESET : 40;
    request_clear();
    request_reset_edges = (test_name == "reset_min") ? MIN_FABRIC_RESET : 6 + $urandom % 5;
    if (test_name == "ahb") begin
      transfer(0, 1'b1, CTRL_ADDRESS, 32'h0);
      transfer(1, 1'b0, CTRL_ADDRESS, 32'h0);
    end
    fork
      begin
        repeat (core_reset_edges) @(posedge clk);
        #(period_ns * (0.2 + 0.006 * ($urandom % 100)));
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        source_hold = 1'b0;
        nonfinite_zero(CROSSING_NS, 1'b0);
      end
      request_run();
    join
    $display("%0t: resets released", $realtime);
    if (test_name == "ahb") begin
      if (result_error[0] || result_data[1] != 32'h0) begin
        fail($sformatf("CTRL reads %08x after a write of 0 in the first cycle after hresetn", result_data[1]));
      end
      ahb_write(CTRL_ADDRESS, 32'h1);
    end

    // Run the sequence
    periodic_last_beat = test_name == "cold";
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "random") begin
      run_random();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "ahb") begin
      run_ahb();
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_fabric") begin
      run_reset_fabric();
    end else if (test_name == "reset_min") begin
      run_reset_min();
    end else if (test_name == "protocol") begin
      run_protocol();
    end else if (test_name != "repeat" && test_name != "gaps" && test_name != "cold"
                 && test_name != "special") begin
      fail($sformatf("unknown run %s", test_name));
    end
    if (revision_name != "base" && !revision_eco) begin
      fail($sformatf("unknown revision %s", revision_name));
    end
    finish_run();
  end

  // Limit the simulated time
  initial begin
    #400000;
    $display("BENCH FAIL %s: time limit", test_name);
    $finish;
  end

endmodule
