// Beat source

module smb_tb_beat_source #(
  parameter int DEPTH = 16384
) (
  input  logic         clk,
  input  int           restarts,
  input  logic         hold,
  input  logic [7:0]   idle_chance,
  input  logic         idle_go,
  input  int           release_count,
  output logic         din_valid,
  input  logic         din_ready,
  output logic [255:0] din_data,
  output logic [9:0]   din_tag,
  output logic         waiting,
  output logic         paused,
  output logic         finished,
  output int           accepted,
  output int           owed,
  output int           wrong_accepted,
  output int           errors
);

  localparam logic [7:0] END_SEGMENT = 8'hff;
  localparam int WAIT_IDLE = 0;
  localparam int PAUSE = 1;
  localparam int FULL_RATE = 2;
  localparam int WRONG_TAG = 3;
  localparam int LAST_BLOCK = 4;
  localparam int BEAT_TIMES = 6;

  // Edges from one beat to the next at full rate
  localparam int BEAT_INTERVAL = 2 / smb_pkg::LANES;

  logic [295:0] records [0:DEPTH-1];

  int    index;
  int    restarts_seen;
  int    gap_left;
  int    since_taken;
  int    pauses_passed;
  int    accepted_count;
  int    owed_count;
  int    wrong_count;
  int    error_count;
  logic  presenting;
  logic  loaded;
  logic  pause_pending;
  logic  wait_pending;
  logic  valid_register;
  logic  valid_drive;
  logic [255:0] data_register;
  logic [9:0] tag_register;
  logic [7:0] flags_register;
  logic [7:0] current_segment;
  logic [295:0] record;

  // Load the run's beats
  initial begin
    string name;
    string path;
    for (int i = 0; i < DEPTH; i++) begin
      records[i] = {END_SEGMENT, 288'h0};
    end
    if (!$value$plusargs("cases=%s", name) && !$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    path = $sformatf("tests/cases/%s_din.hex", name);
    $readmemh(path, records);
    index = 0;
    restarts_seen = 0;
    gap_left = 0;
    since_taken = BEAT_INTERVAL;
    pauses_passed = 0;
    accepted_count = 0;
    owed_count = 0;
    wrong_count = 0;
    error_count = 0;
    presenting = 1'b0;
    loaded = 1'b0;
    pause_pending = 1'b0;
    wait_pending = 1'b0;
    current_segment = records[0][295:288];
    valid_register <= 1'b0;
    flags_register <= 8'h0;
    data_register <= 256'h0;
    tag_register <= 10'h0;
    valid_drive = 1'b0;
    din_data = 256'h0;
    din_tag = 10'h0;
    waiting <= 1'b0;
    paused <= 1'b0;
    finished <= 1'b0;
    accepted <= 0;
    owed <= 0;
    wrong_accepted <= 0;
    errors <= 0;
  end

  // Drive the port at the falling edge. hold withdraws the beat at once, between edges.
  always @(negedge clk) begin
    valid_drive <= valid_register;
    din_data <= data_register;
    din_tag <= tag_register;
  end

  assign din_valid = valid_drive && !hold;

  always @(posedge clk) begin
    // Check the beat rate. A full-rate beat must be taken once a beat interval has passed since the
    // previous one, and no beat may be taken sooner.
    if (since_taken < BEAT_INTERVAL) begin
      since_taken++;
    end
    if (din_valid && !din_ready && flags_register[FULL_RATE] && since_taken >= BEAT_INTERVAL) begin
      error_count++;
      $display("BENCH ERROR %0t: beat %0d (tag %03x) offered at full rate, din_ready low",
               $realtime, accepted_count, din_tag);
    end
    if (din_valid && din_ready && since_taken < BEAT_INTERVAL) begin
      error_count++;
      $display("BENCH ERROR %0t: beat %0d (tag %03x) taken %0d edges after the previous beat, less than %0d",
               $realtime, accepted_count, din_tag, since_taken, BEAT_INTERVAL);
    end
    if (din_valid && din_ready) begin
      since_taken = 0;
    end

    // Take the handshake or restart
    if (restarts != restarts_seen) begin
      restarts_seen = restarts;
      while (records[index][295:288] == current_segment && current_segment != END_SEGMENT) begin
        index++;
      end
      current_segment = records[index][295:288];
      presenting = 1'b0;
      loaded = 1'b0;
      accepted_count = 0;
      owed_count = 0;
    end else if (din_valid && din_ready) begin
      if (flags_register[LAST_BLOCK]) begin
        owed_count++;
      end
      if (flags_register[WRONG_TAG]) begin
        wrong_count++;
      end
      index++;
      accepted_count++;
      presenting = 1'b0;
      loaded = 1'b0;
    end

    // Present the next beat
    record = records[index];
    if (!presenting && record[295:288] == current_segment && current_segment != END_SEGMENT) begin
      if (!loaded) begin
        gap_left = int'(record[279:272]);

        // Count a gap in beat times as whole beat intervals missed after the previous beat
        if (record[280 + BEAT_TIMES] && gap_left > 0) begin
          gap_left = (gap_left + 1) * BEAT_INTERVAL - 1;
        end
        pause_pending = record[280 + PAUSE];
        wait_pending = record[280 + WAIT_IDLE];
        loaded = 1'b1;
      end
      if (pause_pending && release_count > pauses_passed) begin
        pauses_passed++;
        pause_pending = 1'b0;
      end
      if (!pause_pending && wait_pending && idle_go) begin
        wait_pending = 1'b0;
      end
      if (!pause_pending && !wait_pending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (($urandom % 256) >= idle_chance) begin
          presenting = 1'b1;
        end
      end
    end

    valid_register <= presenting;
    flags_register <= presenting ? record[287:280] : 8'h0;
    data_register <= record[255:0];
    tag_register <= record[265:256];
    waiting <= !presenting && (record[295:288] != current_segment || current_segment == END_SEGMENT
                               || (loaded && wait_pending && !pause_pending));
    paused <= !presenting && loaded && pause_pending;
    finished <= record[295:288] == END_SEGMENT;
    accepted <= accepted_count;
    owed <= owed_count;
    wrong_accepted <= wrong_count;
    errors <= error_count;
  end

endmodule
