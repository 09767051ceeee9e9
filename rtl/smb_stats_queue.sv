// Statistics entry queue

module smb_stats_queue
  import smb_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 stat_valid,
  output logic                 stat_ready,
  input  logic [71:0]          stat_data,
  input  logic                 scale_credit,

  output logic                 accept,
  output logic [SLOT_BITS-1:0] accept_slot,
  output logic [ROW_BITS-1:0]  accept_row,
  output logic                 accept_first,
  output logic                 accept_last,
  output logic [63:0]          accept_word,
  output logic                 empty_next
);

  // Enable the assertions once a reset has acted
  // The initial value serves simulation alone; synthesis drops this register, which only assertions read.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_enabled <= 1'b1;
    end
  end

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = 6;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic [2:0]              credits;
  logic                    push;
  logic [DEPTH-1:0][7:0]   side;
  logic [7:0]              head_side;

  assign push = stat_valid && stat_ready;

  // Leave the queue only with a slot credit in hand
  assign accept = count != 0 && credits != 0;

  // Keep max and sum in the register file
  smb_regfile_64x64 u_words (
    .clk          (clk),
    .read_enable  (accept),
    .read_address (head),
    .read_data    (accept_word),
    .write_enable (push),
    .write_address(tail),
    .write_data   (stat_data[63:0])
  );

  // Keep row, first and last in flops
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_side
    logic       load;
    logic       side_clk;
    logic [7:0] fields;

    assign load = push && tail == entry;

    smb_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      fields <= stat_data[71:64];
    end

    assign side[entry] = fields;
  end

  assign head_side = side[head];
  assign accept_row = head_side[5:0];
  assign accept_first = head_side[6];
  assign accept_last = head_side[7];

  // Count entries
  always_comb begin
    count_next = count;
    if (push && !accept) begin
      count_next = count + 1'b1;
    end
    if (accept && !push) begin
      count_next = count - 1'b1;
    end
  end

  assign empty_next = count_next == 0;

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      stat_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (accept) begin
        head <= head + 1'b1;
      end
      count <= count_next;
      stat_ready <= count_next != (POINTER_BITS + 1)'(DEPTH);
    end
  end

  // Number accepted entries by slot
  always_ff @(posedge clk) begin
    if (core_reset) begin
      accept_slot <= '0;
    end else if (accept) begin
      accept_slot <= accept_slot + 1'b1;
    end
  end

  // Track slot credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 3'(SLOTS);
    end else if (accept && !scale_credit) begin
      credits <= credits - 1'b1;
    end else if (scale_credit && !accept) begin
      credits <= credits + 1'b1;
    end
  end

  // Check queue and credit use
  assert property (@(posedge clk) disable iff (core_reset || !checks_enabled) !(push && accept && head == tail))
    else $error("queue read and write of one word in one cycle");
  assert property (@(posedge clk) disable iff (core_reset || !checks_enabled) !(scale_credit && !accept && credits == 3'(SLOTS)))
    else $error("slot credit returned with no slot in use");

endmodule
