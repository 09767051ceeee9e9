// Statistics max select and scale

module smb_stats_scale
  import smb_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,

  input  logic                            accept,
  input  logic [SLOT_BITS-1:0]            accept_slot,
  input  logic [ROW_BITS-1:0]             accept_row,
  input  logic                            accept_first,
  input  logic [63:0]                     accept_word,
  input  logic [63:0]                     state_word,
  input  logic                            state_collision,

  input  logic [SLOTS-1:0]                slot_valid,
  input  logic [SLOTS-1:0][ROW_BITS-1:0]  slot_row,
  input  logic [SLOTS-1:0]                slot_first,
  input  logic [SLOTS-1:0]                slot_last,
  input  logic [SLOTS-1:0][31:0]          slot_max,
  input  logic [SLOTS-1:0]                slot_swap,
  input  logic [SLOTS-1:0]                slot_sum_done,
  input  logic [SLOTS-1:0][31:0]          slot_sum,
  input  logic                            done,
  input  logic [SLOT_BITS-1:0]            done_slot,
  input  logic [31:0]                     done_sum,

  output logic                            select_valid,
  output logic [SLOT_BITS-1:0]            select_slot,
  output logic [31:0]                     select_max,
  output logic                            select_swap,
  output logic [31:0]                     select_sum,
  output logic [31:0]                     select_previous_sum,
  output logic                            select_waiting,
  output logic [SLOT_BITS-1:0]            select_source,

  output logic                            record_load,
  output logic [SLOT_BITS-1:0]            record_slot,
  output logic [31:0]                     record_value,

  output logic                            scale_valid,
  output logic [SLOT_BITS-1:0]            scale_slot,
  output logic [ROW_BITS-1:0]             scale_row,
  output logic                            scale_first,
  output logic                            scale_last,
  output logic                            scale_swap,
  output logic [31:0]                     scale_value
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  // Stages from acceptance A: capture at A+1, select at A+2, exp result at A+10
  localparam int SELECT_STAGE = 2;
  localparam int RESULT_STAGE = SELECT_STAGE + ADD_LATENCY + EXP_LATENCY;

  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic [ROW_BITS-1:0]  read_row;
  logic                 read_first;
  logic                 read_collision;
  logic                 lookup_hit;
  logic [SLOT_BITS-1:0] lookup_source;
  logic                 lookup_source_done;
  logic [SLOT_BITS-1:0] candidate;
  logic                 compare_valid;
  logic [SLOT_BITS-1:0] compare_slot;
  logic                 compare_first;
  logic                 compare_hit;
  logic [SLOT_BITS-1:0] compare_source;
  logic                 compare_source_done;
  logic [SLOTS-1:0]     compare_select;
  logic                 compare_state;
  logic                 compare_collision;
  logic                 word_clk;
  logic [31:0]          entry_max;
  logic [31:0]          entry_sum;
  logic [31:0]          state_max;
  logic [31:0]          state_sum;
  logic [31:0]          entry_max_daz;
  logic                 source_finishing;
  logic [31:0]          forward_max;
  logic [31:0]          running_max;
  logic                 greater;
  logic [31:0]          larger;
  logic [31:0]          smaller;
  logic [31:0]          operand_larger;
  logic [31:0]          operand_smaller;
  logic [31:0]          difference;
  logic [31:0]          exp_result;
  logic                 stage_valid [SELECT_STAGE:RESULT_STAGE];
  logic [SLOT_BITS-1:0] stage_slot [SELECT_STAGE:RESULT_STAGE];

  // Compare a > b as IEEE does after DAZ, so a NaN never compares greater
  function automatic logic fp_greater(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic both_zero;
    logic magnitude_greater;
    logic magnitude_less;
    a_nan = a[30:23] == 8'hff && a[22:0] != 0;
    b_nan = b[30:23] == 8'hff && b[22:0] != 0;
    both_zero = a[30:0] == 0 && b[30:0] == 0;
    magnitude_greater = a[30:0] > b[30:0];
    magnitude_less = a[30:0] < b[30:0];
    if (a_nan || b_nan) begin
      return 1'b0;
    end
    case ({a[31], b[31]})
      2'b00:   return magnitude_greater;
      2'b11:   return magnitude_less;
      2'b01:   return !both_zero;
      default: return 1'b0;
    endcase
  endfunction

  // Register the accepted entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accept;
    end
    read_slot <= accept_slot;
    read_row <= accept_row;
    read_first <= accept_first;
    read_collision <= state_collision;
  end

  // Find the newest older entry of the same row
  always_comb begin
    lookup_hit = 1'b0;
    lookup_source = '0;
    lookup_source_done = 1'b0;
    candidate = '0;
    for (int distance = SLOTS - 1; distance >= 1; distance--) begin
      candidate = read_slot - SLOT_BITS'(distance);
      if (slot_valid[candidate] && slot_row[candidate] == read_row) begin
        lookup_hit = 1'b1;
        lookup_source = candidate;
        lookup_source_done = slot_sum_done[candidate];
      end
    end
  end

  // Capture the read data in the cycle after the reads
  smb_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  assign entry_max_daz = accept_word[30:23] == 0 ? {accept_word[31], 31'b0} : accept_word[31:0];

  always_ff @(posedge word_clk) begin
    entry_max <= entry_max_daz;
    entry_sum <= accept_word[63:32];
    state_max <= state_word[31:0];
    state_sum <= state_word[63:32];
  end

  // Register the forwarding choice
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
    compare_slot <= read_slot;
    compare_first <= read_first;
    compare_hit <= lookup_hit && !read_first;
    compare_source <= lookup_source;
    compare_source_done <= lookup_source_done || (done && done_slot == lookup_source);
    compare_select <= (lookup_hit && !read_first) ? SLOTS'(1) << lookup_source : '0;
    compare_state <= !(lookup_hit && !read_first);
    compare_collision <= read_collision;
  end

  // Forward the newest max of the row, else the state read
  always_comb begin
    forward_max = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      forward_max = forward_max | ({32{compare_select[slot]}} & slot_max[slot]);
    end
  end

  // Keep the source choice one-hot, since this mux opens the one-cycle max loop
  assign running_max = forward_max | ({32{compare_state}} & state_max);

  // Select the larger max in one cycle
  assign greater = fp_greater(entry_max, running_max);
  assign select_swap = compare_first || greater;
  assign larger = select_swap ? entry_max : running_max;
  assign smaller = select_swap ? running_max : entry_max;

  assign select_valid = compare_valid;
  assign select_slot = compare_slot;
  assign select_max = larger;
  assign select_sum = entry_sum;
  assign select_source = compare_source;

  // Take the previous sum now if it is final, else wait for its source to finish
  assign source_finishing = done && done_slot == compare_source;
  assign select_waiting = compare_hit && !compare_source_done && !source_finishing;

  always_comb begin
    if (!compare_hit) begin
      select_previous_sum = state_sum;
    end else if (compare_source_done) begin
      select_previous_sum = slot_sum[compare_source];
    end else begin
      select_previous_sum = done_sum;
    end
  end

  // Register the subtract operands
  always_ff @(posedge clk) begin
    operand_larger <= larger;
    operand_smaller <= smaller;
  end

  // Form d = smaller - larger, then s = exp(d)
  smb_fp_add u_subtract (
    .clk(clk),
    .a  (operand_smaller),
    .b  ({~operand_larger[31], operand_larger[30:0]}),
    .sum(difference)
  );

  smb_fp_exp u_exp (
    .clk    (clk),
    .operand(difference),
    .result (exp_result)
  );

  // Carry valid and slot alongside
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int stage = SELECT_STAGE; stage <= RESULT_STAGE; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[SELECT_STAGE] <= compare_valid;
      for (int stage = SELECT_STAGE + 1; stage <= RESULT_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
    stage_slot[SELECT_STAGE] <= compare_slot;
    for (int stage = SELECT_STAGE + 1; stage <= RESULT_STAGE; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
    end
  end

  // Give a first block s = 1
  assign record_load = stage_valid[RESULT_STAGE];
  assign record_slot = stage_slot[RESULT_STAGE];
  assign record_value = slot_first[record_slot] ? FP_ONE : exp_result;

  // Send the record
  always_ff @(posedge clk) begin
    if (core_reset) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= record_load;
    end
    scale_slot <= record_slot;
    scale_row <= slot_row[record_slot];
    scale_first <= slot_first[record_slot];
    scale_last <= slot_last[record_slot];
    scale_swap <= slot_swap[record_slot];
    scale_value <= record_value;
  end

  // Check that a state read colliding with a write of its row is never used
  assert property (@(posedge clk) disable iff (core_reset || !checks_enabled)
    !(compare_valid && compare_collision && !compare_hit && !compare_first))
    else $error("state read of a row being written was used");

endmodule
