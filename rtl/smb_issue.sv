// Beat issue control

module smb_issue
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_request,
  input  logic         reset_active,
  input  logic         scan_en,

  // Beat port
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [255:0] din_data,
  input  logic [9:0]   din_tag,

  // Records as they reach the slices
  input  logic         record_valid,
  input  logic [1:0]   record_slot,
  input  logic [5:0]   record_row,
  input  logic         record_last,
  input  logic         recip_valid,
  input  logic [1:0]   recip_slot,

  // Beat launch to the slices
  output logic         beat_valid,
  output logic [1:0]   beat_slot,
  output logic [3:0]   beat_index,
  output logic [255:0] beat_data,

  // Slot credit to the statistics unit
  output logic         scale_credit,

  // Output credit return from the gather
  input  logic         word_sent,

  // Rows of last blocks, for the output tags
  output logic         last_row_valid,
  output logic [5:0]   last_row,

  output logic         tag_error,
  output logic         busy
);

  // Edges from the handshake of beat 15 to the slot credit
  localparam int CREDIT_DELAY = 16;

  logic         port_valid;
  logic [255:0] port_data;
  logic [9:0]   port_tag;
  logic [5:0]   position;
  logic [1:0]   current_slot;
  logic [3:0]   current_beat;
  logic         current_last;
  logic         block_done;
  logic [SLOTS-1:0] record_ready;
  logic [SLOTS-1:0] recip_ready;
  logic [SLOTS-1:0] slot_last;
  logic [5:0]   slot_row [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] record_arrives;
  logic [SLOTS-1:0] recip_arrives;
  logic [SLOTS-1:0] record_ready_next;
  logic [SLOTS-1:0] recip_ready_next;
  logic [SLOTS-1:0] slot_last_next;
  logic [4:0]   credits;
  logic [4:0]   credits_next;
  logic         credit_returned;
  logic [5:0]   position_next;
  logic [1:0]   next_slot;
  logic [1:0]   after_slot;
  logic         next_last;
  logic         after_last;
  logic         next_ready;
  logic         after_ready;
  logic         rate_hold;
  logic         timer_active;
  logic [3:0]   timer_count;
  logic         launch_clock;

  // Register the port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= din_valid & din_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= din_data;
    port_tag <= din_tag;
  end

  // Decode the issue position
  assign current_slot = position[5:4];
  assign current_beat = position[3:0];
  assign current_last = slot_last[current_slot];
  assign block_done = port_valid && current_beat == 4'd15;

  // Update the slot table
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_done[i] = block_done && current_slot == 2'(i);
    assign record_arrives[i] = record_valid && record_slot == 2'(i);
    assign recip_arrives[i] = recip_valid && recip_slot == 2'(i);
    assign slot_last_next[i] = record_arrives[i] ? record_last : slot_last[i];

    always_ff @(posedge clk) begin
      if (record_arrives[i]) begin
        slot_row[i] <= record_row;
        slot_last[i] <= record_last;
      end
    end
  end

  assign record_ready_next = (record_ready & ~slot_done) | record_arrives;
  assign recip_ready_next = (recip_ready & ~slot_done) | recip_arrives;

  // Count output credits
  assign credits_next = credits - 5'(port_valid & current_last) + 5'(credit_returned);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= 6'd0;
      record_ready <= '0;
      recip_ready <= '0;
      credits <= 5'(OUT_DEPTH);
      credit_returned <= 1'b0;
    end else begin
      position <= position_next;
      record_ready <= record_ready_next;
      recip_ready <= recip_ready_next;
      credits <= credits_next;
      credit_returned <= word_sent;
    end
  end

  // Look at the next two positions, because a beat taken at this edge is counted only at the next one
  assign position_next = position + 6'(port_valid);
  assign next_slot = position_next[5:4];
  assign after_slot = next_slot + 2'(position_next[3:0] == 4'd15);
  assign next_last = slot_last_next[next_slot];
  assign after_last = slot_last_next[after_slot];
  assign next_ready = record_ready_next[next_slot] && (!next_last || (recip_ready_next[next_slot] && credits_next != 5'd0));
  assign after_ready = record_ready_next[after_slot] && (!after_last || (recip_ready_next[after_slot] && credits_next > 5'(next_last)));

  // Leave a free cycle after every beat when each slice has a single lane
  assign rate_hold = LANES == 1 && din_valid && din_ready;

  always_ff @(posedge clk) begin
    if (reset_request || core_reset) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= (din_valid && din_ready) ? (after_ready && !rate_hold) : next_ready;
    end
  end

  // Launch the beat with its slot and index
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_slot <= current_slot;
    beat_index <= current_beat;
  end

  smb_clock_gate u_launch_gate (
    .clk      (clk),
    .enable   (port_valid),
    .scan_en  (scan_en),
    .gated_clk(launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    beat_data <= port_data;
  end

  // Compare the tag with the expected row and beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= port_valid && port_tag != {slot_row[current_slot], current_beat};
    end
  end

  // Return the slot once every slice has read the record for the last time
  always_ff @(posedge clk) begin
    if (core_reset) begin
      timer_active <= 1'b0;
      timer_count <= 4'd0;
      scale_credit <= 1'b0;
    end else begin
      scale_credit <= timer_active && timer_count == 4'(CREDIT_DELAY - 2);
      if (block_done) begin
        timer_active <= 1'b1;
      end else if (timer_count == 4'(CREDIT_DELAY - 2)) begin
        timer_active <= 1'b0;
      end
      if (block_done) begin
        timer_count <= 4'd0;
      end else if (timer_active) begin
        timer_count <= timer_count + 4'd1;
      end
    end
  end

  // Pass the row of each last block to the gather
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_row_valid <= 1'b0;
    end else begin
      last_row_valid <= port_valid && current_beat == 4'd0 && current_last;
    end
  end

  always_ff @(posedge clk) begin
    last_row <= slot_row[current_slot];
  end

  assign busy = port_valid | beat_valid | (|record_ready) | timer_active | scale_credit
              | credits != 5'(OUT_DEPTH) | credit_returned | last_row_valid;

  // Check the issue rules
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      if (port_valid) begin
        assert (record_ready[current_slot])
          else $error("beat taken before its record reached the slices");
        assert (!current_last || (recip_ready[current_slot] && credits != 5'd0))
          else $error("last-block beat taken without its reciprocal or an output credit");
      end
      assert (credits <= 5'(OUT_DEPTH))
        else $error("output credits above the buffer depth");
      assert (!block_done || !timer_active)
        else $error("slot credit timer still running at the end of a block");
      assert ((record_arrives & record_ready & ~slot_done) == '0)
        else $error("record written into a slot that is still in use");
    end
  end

  // Check that every beat taken at the pins is launched two edges later
  assert property (@(posedge clk) disable iff (reset_active) beat_valid == $past(din_valid && din_ready, 2))
    else $error("beat pipeline stalled");

endmodule
