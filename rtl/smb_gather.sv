// Output gather

module smb_gather (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_request,
  input  logic         reset_active,
  input  logic         scan_en,

  // Slice output buffers, slice k in bits 32k+31:32k
  input  logic [3:0]   slice_valid,
  input  logic [127:0] slice_data,
  output logic [3:0]   slice_pop,

  // Rows of last blocks from the issue control
  input  logic         last_row_valid,
  input  logic [5:0]   last_row,

  // Output port
  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [127:0] dout_data,
  output logic [9:0]   dout_tag,

  output logic         word_sent,
  output logic         row_sent,
  output logic         busy
);

  localparam int RING = 4;
  localparam int ROW_DEPTH = 4;

  logic         grant_east;
  logic         grant_slices;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [9:0]   capture_tag;
  logic         row_in_valid;
  logic [5:0]   row_in;
  logic [5:0]   rows [ROW_DEPTH];
  logic [2:0]   row_write_pointer;
  logic [2:0]   row_read_pointer;
  logic         rows_empty;
  logic [3:0]   beat;
  logic [137:0] ring [RING];
  logic [RING-1:0] ring_write_select;
  logic [RING-1:0] ring_read_select;
  logic [2:0]   ring_count;
  logic         ring_empty;
  logic         ring_write;
  logic         ring_read;
  logic         head_free;
  logic         head_load;
  logic [137:0] head_next;
  logic         head_clock;
  logic [3:0]   occupancy;

  // Grant pops while the ring and head can take every word already on its way
  assign occupancy = 4'(dout_valid) + 4'(ring_count) + 4'(capture_valid) + 4'(grant_east) + 4'(grant_slices);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_east <= 1'b0;
      grant_slices <= 1'b0;
    end else begin
      grant_east <= occupancy <= 4'(RING);
      grant_slices <= grant_east;
    end
  end

  // Pop every slice on its own valid, since the slices run in lockstep
  assign slice_pop = slice_valid & {4{grant_slices}};

  // Capture the popped words
  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= slice_pop[0];
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= slice_data;
  end

  // Queue the rows of last blocks
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_in_valid <= 1'b0;
    end else begin
      row_in_valid <= last_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_in <= last_row;
  end

  always_ff @(posedge clk) begin
    if (row_in_valid) begin
      rows[row_write_pointer[1:0]] <= row_in;
    end
  end

  assign rows_empty = row_write_pointer == row_read_pointer;

  // Tag each captured word with its row and beat
  assign capture_tag = {rows[row_read_pointer[1:0]], beat};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_write_pointer <= 3'd0;
      row_read_pointer <= 3'd0;
      beat <= 4'd0;
    end else begin
      row_write_pointer <= row_write_pointer + 3'(row_in_valid);
      row_read_pointer <= row_read_pointer + 3'(capture_valid && beat == 4'd15);
      beat <= beat + 4'(capture_valid);
    end
  end

  // Steer the captured word into the head or the ring
  assign ring_empty = ring_count == 3'd0;
  assign head_free = !dout_valid || dout_ready;
  assign head_load = head_free && (!ring_empty || capture_valid);
  assign ring_read = head_load && !ring_empty;
  assign ring_write = capture_valid && (!ring_empty || !head_free);

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic ring_clock;

    smb_clock_gate u_gate (
      .clk      (clk),
      .enable   (ring_write && ring_write_select[i]),
      .scan_en  (scan_en),
      .gated_clk(ring_clock)
    );

    logic [137:0] word;

    always_ff @(posedge ring_clock) begin
      word <= {capture_tag, capture_data};
    end

    assign ring[i] = word;
  end

  // Keep one-hot pointers and a count, so that the steering decodes no pointer arithmetic
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_write_select <= RING'(1);
      ring_read_select <= RING'(1);
      ring_count <= 3'd0;
    end else begin
      if (ring_write) begin
        ring_write_select <= {ring_write_select[RING-2:0], ring_write_select[RING-1]};
      end
      if (ring_read) begin
        ring_read_select <= {ring_read_select[RING-2:0], ring_read_select[RING-1]};
      end
      ring_count <= ring_count + 3'(ring_write) - 3'(ring_read);
    end
  end

  // Load the output register
  always_comb begin
    head_next = {capture_tag, capture_data};
    if (!ring_empty) begin
      head_next = '0;
      for (int i = 0; i < RING; i++) begin
        head_next = head_next | (ring[i] & {138{ring_read_select[i]}});
      end
    end
  end

  smb_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    dout_tag <= head_next[137:128];
    dout_data <= head_next[127:0];
  end

  always_ff @(posedge clk) begin
    if (reset_request || core_reset) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= head_load || (dout_valid && !dout_ready);
    end
  end

  // Mark each handshake, and the handshake of the last beat of a row
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_sent <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      word_sent <= dout_valid && dout_ready;
      row_sent <= dout_valid && dout_ready && dout_tag[3:0] == 4'd15;
    end
  end

  assign busy = capture_valid | dout_valid | !ring_empty | row_in_valid | !rows_empty | word_sent | row_sent;

  // Check lockstep and the buffer bounds
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      assert (slice_valid == 4'b0000 || slice_valid == 4'b1111)
        else $error("slice output buffers out of lockstep");
      assert (!ring_write || ring_count != 3'(RING))
        else $error("gather ring overflow");
      assert (!capture_valid || !rows_empty)
        else $error("output word without a last-block row");
      assert (!row_in_valid || row_write_pointer - row_read_pointer != 3'(ROW_DEPTH))
        else $error("gather row queue overflow");
    end
  end

endmodule
