// Output sink and checker

module smb_tb_out_sink #(
  parameter int DEPTH = 8192
) (
  input  logic         clk,
  input  logic         live,
  input  int           restarts,
  input  logic [7:0]   segment,
  input  logic [2:0]   mode,
  input  logic [7:0]   ready_chance,
  input  int           last_beats_allowed,
  input  logic         dout_valid,
  output logic         dout_ready,
  input  logic [127:0] dout_data,
  input  logic [9:0]   dout_tag,
  output int           received,
  output int           expected,
  output logic         done,
  output logic         finished,
  output int           errors
);

  localparam logic [7:0] END_SEGMENT = 8'hff;

  // Sink modes
  localparam logic [2:0] ALWAYS = 3'd0;
  localparam logic [2:0] RANDOM = 3'd1;
  localparam logic [2:0] AFTER_VALID = 3'd2;
  localparam logic [2:0] HELD_LOW = 3'd3;
  localparam logic [2:0] STOP_AT_LAST_BEAT = 3'd4;

  logic [151:0] records [0:DEPTH-1];

  int   index;
  int   restarts_seen;
  int   expected_count;
  int   received_count;
  int   last_beats_taken;
  int   error_count;
  logic ready_register;
  logic [7:0] current_segment;
  logic [151:0] record;

  // Load the run's expected outputs
  initial begin
    string name;
    string path;
    for (int i = 0; i < DEPTH; i++) begin
      records[i] = {END_SEGMENT, 144'h0};
    end
    if (!$value$plusargs("cases=%s", name) && !$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    path = $sformatf("tests/cases/%s_dout.hex", name);
    $readmemh(path, records);
    index = 0;
    restarts_seen = 0;
    expected_count = count_expected(0, 8'h0);
    received_count = 0;
    last_beats_taken = 0;
    error_count = 0;
    ready_register <= 1'b0;
    dout_ready = 1'b0;
    current_segment = 8'h0;
    received <= 0;
    expected <= 0;
    done <= 1'b0;
    finished <= 1'b0;
    errors <= 0;
  end

  // Drive ready at the falling edge, from values that settled after the rising edge. Ready stays low
  // until a core reset has acted. In its own mode the sink holds a row's last beat, and ready then
  // follows valid within the cycle.
  always @(negedge clk) begin
    if (!live) begin
      dout_ready <= 1'b0;
    end else if (mode == STOP_AT_LAST_BEAT) begin
      dout_ready <= !(dout_valid && dout_tag[3:0] == 4'hf && last_beats_taken >= last_beats_allowed);
    end else begin
      dout_ready <= ready_register;
    end
  end

  always @(posedge clk) begin
    // Compare with the expected beat
    if (dout_valid && dout_ready) begin
      record = records[index];
      if (record[151:144] != current_segment || current_segment == END_SEGMENT) begin
        error_count++;
        $display("BENCH ERROR %0t: output beat %0d (tag %03x, data %032x) beyond the %0d expected",
                 $realtime, received_count, dout_tag, dout_data, expected_count);
      end else begin
        if (dout_tag != record[137:128] || dout_data != record[127:0]) begin
          error_count++;
          $display("BENCH ERROR %0t: output beat %0d is tag %03x data %032x, expected tag %03x data %032x",
                   $realtime, received_count, dout_tag, dout_data, record[137:128], record[127:0]);
        end
        index++;
      end
      received_count++;
      if (dout_tag[3:0] == 4'hf) begin
        last_beats_taken++;
      end
    end

    // Skip to the next segment
    if (restarts != restarts_seen) begin
      restarts_seen = restarts;
      while (records[index][151:144] < segment) begin
        index++;
      end
      current_segment = segment;
      expected_count = count_expected(index, segment);
      received_count = 0;
    end

    // Choose ready for the next cycle
    case (mode)
      ALWAYS: ready_register <= 1'b1;
      RANDOM: ready_register <= ($urandom % 256) < ready_chance;
      AFTER_VALID: ready_register <= dout_valid && !dout_ready;
      default: ready_register <= 1'b0;
    endcase

    received <= received_count;
    expected <= expected_count;
    done <= records[index][151:144] != current_segment || current_segment == END_SEGMENT;
    finished <= records[index][151:144] == END_SEGMENT;
    errors <= error_count;
  end

  // Count the expected beats of a segment
  function automatic int count_expected(int start, logic [7:0] segment_number);
    int count;
    count = 0;
    while (start + count < DEPTH && records[start + count][151:144] == segment_number
           && segment_number != END_SEGMENT) begin
      count++;
    end
    return count;
  endfunction

endmodule
