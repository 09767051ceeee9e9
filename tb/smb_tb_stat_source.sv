// Statistics entry source

module smb_tb_stat_source #(
  parameter int DEPTH = 2048
) (
  input  logic        clk,
  input  int          restarts,
  input  logic        hold,
  input  logic [7:0]  idle_chance,
  input  logic        idle_go,
  input  int          release_count,
  input  int          beats_taken,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [71:0] stat_data,
  output logic        waiting,
  output logic        paused,
  output logic        finished,
  output int          accepted,
  output logic [7:0]  segment
);

  localparam logic [7:0] END_SEGMENT = 8'hff;
  localparam int WAIT_IDLE = 0;
  localparam int PAUSE = 1;
  localparam int SYNC_BEATS = 5;
  localparam int BEATS = 16;

  logic [95:0] records [0:DEPTH-1];

  int    index;
  int    restarts_seen;
  int    gap_left;
  int    pauses_passed;
  int    accepted_count;
  logic  presenting;
  logic  loaded;
  logic  pause_pending;
  logic  wait_pending;
  logic  sync_pending;
  logic  valid_register;
  logic  valid_drive;
  logic [71:0] data_register;
  logic [7:0] current_segment;
  logic [95:0] record;

  // Load the run's entries
  initial begin
    string name;
    string path;
    for (int i = 0; i < DEPTH; i++) begin
      records[i] = {END_SEGMENT, 88'h0};
    end
    if (!$value$plusargs("cases=%s", name) && !$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    path = $sformatf("tests/cases/%s_stat.hex", name);
    $readmemh(path, records);
    index = 0;
    restarts_seen = 0;
    gap_left = 0;
    pauses_passed = 0;
    accepted_count = 0;
    presenting = 1'b0;
    loaded = 1'b0;
    pause_pending = 1'b0;
    wait_pending = 1'b0;
    sync_pending = 1'b0;
    current_segment = records[0][95:88];
    valid_register <= 1'b0;
    data_register <= 72'h0;
    valid_drive = 1'b0;
    stat_data = 72'h0;
    waiting <= 1'b0;
    paused <= 1'b0;
    finished <= 1'b0;
    accepted <= 0;
    segment <= current_segment;
  end

  // Drive the port at the falling edge. hold withdraws the entry at once, between edges.
  always @(negedge clk) begin
    valid_drive <= valid_register;
    stat_data <= data_register;
  end

  assign stat_valid = valid_drive && !hold;

  always @(posedge clk) begin
    // Take the handshake or restart
    if (restarts != restarts_seen) begin
      restarts_seen = restarts;
      while (records[index][95:88] == current_segment && current_segment != END_SEGMENT) begin
        index++;
      end
      current_segment = records[index][95:88];
      presenting = 1'b0;
      loaded = 1'b0;
      accepted_count = 0;
    end else if (stat_valid && stat_ready) begin
      index++;
      accepted_count++;
      presenting = 1'b0;
      loaded = 1'b0;
    end

    // Present the next entry
    record = records[index];
    if (!presenting && record[95:88] == current_segment && current_segment != END_SEGMENT) begin
      if (!loaded) begin
        gap_left = int'(record[79:72]);
        pause_pending = record[80 + PAUSE];
        wait_pending = record[80 + WAIT_IDLE];
        sync_pending = record[80 + SYNC_BEATS];
        loaded = 1'b1;
      end
      if (pause_pending && release_count > pauses_passed) begin
        pauses_passed++;
        pause_pending = 1'b0;
      end
      if (!pause_pending && wait_pending && idle_go) begin
        wait_pending = 1'b0;
      end
      // Start the gap once every beat of the entries taken so far is in
      if (!pause_pending && sync_pending && beats_taken >= BEATS * accepted_count) begin
        sync_pending = 1'b0;
      end
      if (!pause_pending && !wait_pending && !sync_pending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (($urandom % 256) >= idle_chance) begin
          presenting = 1'b1;
        end
      end
    end

    valid_register <= presenting;
    data_register <= record[71:0];
    waiting <= !presenting && (record[95:88] != current_segment || current_segment == END_SEGMENT
                               || (loaded && wait_pending && !pause_pending));
    paused <= !presenting && loaded && pause_pending;
    finished <= record[95:88] == END_SEGMENT;
    accepted <= accepted_count;
    segment <= current_segment;
  end

endmodule
