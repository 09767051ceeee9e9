// Statistics unit

module smb_stats
  import smb_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   stat_valid,
  output logic                   stat_ready,
  input  logic [71:0]            stat_data,
  input  logic                   scale_credit,

  output logic                   scale_valid,
  output logic [SLOT_BITS-1:0]   scale_slot,
  output logic [ROW_BITS-1:0]    scale_row,
  output logic                   scale_first,
  output logic                   scale_last,
  output logic                   scale_swap,
  output logic [31:0]            scale_value,
  output logic                   scale_recip_valid,
  output logic [SLOT_BITS-1:0]   scale_recip_slot,
  output logic [31:0]            scale_recip,
  output logic                   stat_idle
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  logic                                accept;
  logic [SLOT_BITS-1:0]                accept_slot;
  logic [ROW_BITS-1:0]                 accept_row;
  logic                                accept_first;
  logic                                accept_last;
  logic [63:0]                         accept_word;
  logic                                empty_next;
  logic [63:0]                         state_word;
  logic                                state_write;
  logic [ROW_BITS-1:0]                 state_write_row;
  logic [63:0]                         state_write_word;
  logic                                state_collision;
  logic                                select_valid;
  logic [SLOT_BITS-1:0]                select_slot;
  logic [31:0]                         select_max;
  logic                                select_swap;
  logic [31:0]                         select_sum;
  logic [31:0]                         select_previous_sum;
  logic                                select_waiting;
  logic [SLOT_BITS-1:0]                select_source;
  logic                                record_load;
  logic [SLOT_BITS-1:0]                record_slot;
  logic [31:0]                         record_value;
  logic                                start;
  logic [SLOT_BITS-1:0]                start_slot;
  logic                                done;
  logic [SLOT_BITS-1:0]                done_slot;
  logic [31:0]                         done_sum;
  logic                                pending_next;
  logic                                busy_next;
  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0][ROW_BITS-1:0]      slot_row;
  logic [SLOTS-1:0]                    slot_first;
  logic [SLOTS-1:0]                    slot_last;
  logic [SLOTS-1:0][31:0]              slot_max;
  logic [SLOTS-1:0]                    slot_swap;
  logic [SLOTS-1:0][31:0]              slot_sum_in;
  logic [SLOTS-1:0][31:0]              slot_previous_sum;
  logic [SLOTS-1:0]                    slot_waiting;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     slot_source;
  logic [SLOTS-1:0]                    slot_pending;
  logic [SLOTS-1:0]                    slot_scale_ready;
  logic [SLOTS-1:0][31:0]              slot_scale;
  logic [SLOTS-1:0]                    slot_sum_done;
  logic [SLOTS-1:0][31:0]              slot_sum;
  logic [4:0]                          record_age [SLOTS];

  // Tie off the chains, which are stitched in layout
  assign scan_out = '0;

  smb_stats_queue u_queue (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .stat_valid  (stat_valid),
    .stat_ready  (stat_ready),
    .stat_data   (stat_data),
    .scale_credit(scale_credit),
    .accept      (accept),
    .accept_slot (accept_slot),
    .accept_row  (accept_row),
    .accept_first(accept_first),
    .accept_last (accept_last),
    .accept_word (accept_word),
    .empty_next  (empty_next)
  );

  // Keep the row state, word {sum, max}
  smb_regfile_64x64 u_state (
    .clk          (clk),
    .read_enable  (accept),
    .read_address (accept_row),
    .read_data    (state_word),
    .write_enable (state_write),
    .write_address(state_write_row),
    .write_data   (state_write_word)
  );

  assign state_collision = accept && state_write && accept_row == state_write_row;

  smb_stats_inflight u_inflight (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .accept             (accept),
    .accept_slot        (accept_slot),
    .accept_row         (accept_row),
    .accept_first       (accept_first),
    .accept_last        (accept_last),
    .select_valid       (select_valid),
    .select_slot        (select_slot),
    .select_max         (select_max),
    .select_swap        (select_swap),
    .select_sum         (select_sum),
    .select_previous_sum(select_previous_sum),
    .select_waiting     (select_waiting),
    .select_source      (select_source),
    .record_load        (record_load),
    .record_slot        (record_slot),
    .record_value       (record_value),
    .start              (start),
    .start_slot         (start_slot),
    .done               (done),
    .done_slot          (done_slot),
    .done_sum           (done_sum),
    .slot_valid         (slot_valid),
    .slot_row           (slot_row),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot_max           (slot_max),
    .slot_swap          (slot_swap),
    .slot_sum_in        (slot_sum_in),
    .slot_previous_sum  (slot_previous_sum),
    .slot_waiting       (slot_waiting),
    .slot_source        (slot_source),
    .slot_pending       (slot_pending),
    .slot_scale_ready   (slot_scale_ready),
    .slot_scale         (slot_scale),
    .slot_sum_done      (slot_sum_done),
    .slot_sum           (slot_sum),
    .pending_next       (pending_next)
  );

  smb_stats_scale u_scale (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .accept             (accept),
    .accept_slot        (accept_slot),
    .accept_row         (accept_row),
    .accept_first       (accept_first),
    .accept_word        (accept_word),
    .state_word         (state_word),
    .state_collision    (state_collision),
    .slot_valid         (slot_valid),
    .slot_row           (slot_row),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .slot_max           (slot_max),
    .slot_swap          (slot_swap),
    .slot_sum_done      (slot_sum_done),
    .slot_sum           (slot_sum),
    .done               (done),
    .done_slot          (done_slot),
    .done_sum           (done_sum),
    .select_valid       (select_valid),
    .select_slot        (select_slot),
    .select_max         (select_max),
    .select_swap        (select_swap),
    .select_sum         (select_sum),
    .select_previous_sum(select_previous_sum),
    .select_waiting     (select_waiting),
    .select_source      (select_source),
    .record_load        (record_load),
    .record_slot        (record_slot),
    .record_value       (record_value),
    .scale_valid        (scale_valid),
    .scale_slot         (scale_slot),
    .scale_row          (scale_row),
    .scale_first        (scale_first),
    .scale_last         (scale_last),
    .scale_swap         (scale_swap),
    .scale_value        (scale_value)
  );

  smb_stats_sum u_sum (
    .clk              (clk),
    .core_reset       (core_reset),
    .record_load      (record_load),
    .record_slot      (record_slot),
    .record_value     (record_value),
    .slot_row         (slot_row),
    .slot_first       (slot_first),
    .slot_last        (slot_last),
    .slot_max         (slot_max),
    .slot_swap        (slot_swap),
    .slot_sum_in      (slot_sum_in),
    .slot_previous_sum(slot_previous_sum),
    .slot_waiting     (slot_waiting),
    .slot_source      (slot_source),
    .slot_pending     (slot_pending),
    .slot_scale_ready (slot_scale_ready),
    .slot_scale       (slot_scale),
    .start            (start),
    .start_slot       (start_slot),
    .done             (done),
    .done_slot        (done_slot),
    .done_sum         (done_sum),
    .state_write      (state_write),
    .state_write_row  (state_write_row),
    .state_write_word (state_write_word),
    .scale_recip_valid(scale_recip_valid),
    .scale_recip_slot (scale_recip_slot),
    .scale_recip      (scale_recip),
    .busy_next        (busy_next)
  );

  // Check acceptance to record within 12 edges
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (accept && accept_slot == SLOT_BITS'(slot)) begin
        record_age[slot] <= '0;
      end else if (record_age[slot] != '1) begin
        record_age[slot] <= record_age[slot] + 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (core_reset || !checks_enabled) !record_load || record_age[record_slot] < 5'd12)
    else $error("scale record later than 12 edges after acceptance");

  // Flag idle from the state after this edge
  always_ff @(posedge clk) begin
    stat_idle <= core_reset || (empty_next && !pending_next && !busy_next);
  end

endmodule
