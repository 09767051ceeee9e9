// Softmax merge buffer

module smb_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stat_valid,
  output logic         stat_ready,
  input  logic [71:0]  stat_data,

  input  logic         din_valid,
  output logic         din_ready,
  input  logic [255:0] din_data,
  input  logic [9:0]   din_tag,

  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [127:0] dout_data,
  output logic [9:0]   dout_tag,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  localparam int ERROR_FLAGS = 1;

  logic                   reset_request;
  logic                   core_reset;
  logic                   reset_active;
  logic                   accept_enable;

  logic                   entry_valid;
  logic                   entry_ready;
  logic [71:0]            entry_data;
  logic                   stage_busy;

  logic                   scale_credit;
  logic                   scale_valid;
  logic [1:0]             scale_slot;
  logic [5:0]             scale_row;
  logic                   scale_first;
  logic                   scale_last;
  logic                   scale_swap;
  logic [31:0]            scale_value;
  logic                   scale_recip_valid;
  logic [1:0]             scale_recip_slot;
  logic [31:0]            scale_recip;
  logic                   stat_idle;

  logic                   record_valid;
  logic [1:0]             record_slot;
  logic [5:0]             record_row;
  logic                   record_first;
  logic                   record_last;
  logic                   record_swap;
  logic [31:0]            record_value;
  logic                   recip_valid;
  logic [1:0]             recip_slot;
  logic [31:0]            recip_value;
  logic                   broadcast_busy;

  logic                   beat_valid;
  logic [1:0]             beat_slot;
  logic [3:0]             beat_index;
  logic [255:0]           beat_data;
  logic                   last_row_valid;
  logic [5:0]             last_row;
  logic                   tag_error;
  logic                   issue_busy;

  logic [3:0]             out_valid;
  logic [127:0]           out_data;
  logic [3:0]             out_pop;
  logic                   word_sent;
  logic                   row_sent;
  logic                   gather_busy;

  logic                   core_idle;
  logic [15:0]            rows_gray;
  logic [ERROR_FLAGS-1:0] error_flags;
  logic                   clear_request;
  logic [ERROR_FLAGS-1:0] clear_mask;
  logic                   clear_acknowledge;
  logic [ERROR_FLAGS-1:0] clear_write;
  logic                   clear_pending;

  // Core reset
  smb_reset_sync u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_request(reset_request),
    .core_reset   (core_reset),
    .reset_active (reset_active)
  );

  // Statistics staging and unit
  smb_stage u_stage (
    .clk                (clk),
    .core_reset         (core_reset),
    .reset_request      (reset_request),
    .reset_active       (reset_active),
    .scan_en            (scan_en),
    .accept_enable_async(accept_enable),
    .stat_valid         (stat_valid),
    .stat_ready         (stat_ready),
    .stat_data          (stat_data),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_data         (entry_data),
    .busy               (stage_busy)
  );

  smb_stats u_stats (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .stat_valid       (entry_valid),
    .stat_ready       (entry_ready),
    .stat_data        (entry_data),
    .scale_credit     (scale_credit),
    .scale_valid      (scale_valid),
    .scale_slot       (scale_slot),
    .scale_row        (scale_row),
    .scale_first      (scale_first),
    .scale_last       (scale_last),
    .scale_swap       (scale_swap),
    .scale_value      (scale_value),
    .scale_recip_valid(scale_recip_valid),
    .scale_recip_slot (scale_recip_slot),
    .scale_recip      (scale_recip),
    .stat_idle        (stat_idle)
  );

  // Scale broadcast
  smb_broadcast u_broadcast (
    .clk              (clk),
    .core_reset       (core_reset),
    .reset_active     (reset_active),
    .scan_en          (scan_en),
    .scale_valid      (scale_valid),
    .scale_slot       (scale_slot),
    .scale_row        (scale_row),
    .scale_first      (scale_first),
    .scale_last       (scale_last),
    .scale_swap       (scale_swap),
    .scale_value      (scale_value),
    .scale_recip_valid(scale_recip_valid),
    .scale_recip_slot (scale_recip_slot),
    .scale_recip      (scale_recip),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_row       (record_row),
    .record_first     (record_first),
    .record_last      (record_last),
    .record_swap      (record_swap),
    .record_value     (record_value),
    .recip_valid      (recip_valid),
    .recip_slot       (recip_slot),
    .recip_value      (recip_value),
    .busy             (broadcast_busy)
  );

  // Beat issue
  smb_issue u_issue (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_request (reset_request),
    .reset_active  (reset_active),
    .scan_en       (scan_en),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_tag       (din_tag),
    .record_valid  (record_valid),
    .record_slot   (record_slot),
    .record_row    (record_row),
    .record_last   (record_last),
    .recip_valid   (recip_valid),
    .recip_slot    (recip_slot),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .scale_credit  (scale_credit),
    .word_sent     (word_sent),
    .last_row_valid(last_row_valid),
    .last_row      (last_row),
    .tag_error     (tag_error),
    .busy          (issue_busy)
  );

  // Accumulator slices
  smb_slice u_slice0 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .scale_valid      (record_valid),
    .scale_slot       (record_slot),
    .scale_row        (record_row),
    .scale_first      (record_first),
    .scale_last       (record_last),
    .scale_swap       (record_swap),
    .scale_value      (record_value),
    .scale_recip_valid(recip_valid),
    .scale_recip_slot (recip_slot),
    .scale_recip      (recip_value),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data[63:0]),
    .out_valid        (out_valid[0]),
    .out_data         (out_data[31:0]),
    .out_pop          (out_pop[0])
  );

  smb_slice u_slice1 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .scale_valid      (record_valid),
    .scale_slot       (record_slot),
    .scale_row        (record_row),
    .scale_first      (record_first),
    .scale_last       (record_last),
    .scale_swap       (record_swap),
    .scale_value      (record_value),
    .scale_recip_valid(recip_valid),
    .scale_recip_slot (recip_slot),
    .scale_recip      (recip_value),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data[127:64]),
    .out_valid        (out_valid[1]),
    .out_data         (out_data[63:32]),
    .out_pop          (out_pop[1])
  );

  smb_slice u_slice2 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .scale_valid      (record_valid),
    .scale_slot       (record_slot),
    .scale_row        (record_row),
    .scale_first      (record_first),
    .scale_last       (record_last),
    .scale_swap       (record_swap),
    .scale_value      (record_value),
    .scale_recip_valid(recip_valid),
    .scale_recip_slot (recip_slot),
    .scale_recip      (recip_value),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data[191:128]),
    .out_valid        (out_valid[2]),
    .out_data         (out_data[95:64]),
    .out_pop          (out_pop[2])
  );

  smb_slice u_slice3 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .scale_valid      (record_valid),
    .scale_slot       (record_slot),
    .scale_row        (record_row),
    .scale_first      (record_first),
    .scale_last       (record_last),
    .scale_swap       (record_swap),
    .scale_value      (record_value),
    .scale_recip_valid(recip_valid),
    .scale_recip_slot (recip_slot),
    .scale_recip      (recip_value),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data[255:192]),
    .out_valid        (out_valid[3]),
    .out_data         (out_data[127:96]),
    .out_pop          (out_pop[3])
  );

  // Output gather
  smb_gather u_gather (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_request (reset_request),
    .reset_active  (reset_active),
    .scan_en       (scan_en),
    .slice_valid   (out_valid),
    .slice_data    (out_data),
    .slice_pop     (out_pop),
    .last_row_valid(last_row_valid),
    .last_row      (last_row),
    .dout_valid    (dout_valid),
    .dout_ready    (dout_ready),
    .dout_data     (dout_data),
    .dout_tag      (dout_tag),
    .word_sent     (word_sent),
    .row_sent      (row_sent),
    .busy          (gather_busy)
  );

  // Core status and error flags
  smb_core_status u_core_status (
    .clk              (clk),
    .core_reset       (core_reset),
    .stage_busy       (stage_busy),
    .stat_idle        (stat_idle),
    .stats_output_busy(scale_valid | scale_recip_valid),
    .broadcast_busy   (broadcast_busy),
    .issue_busy       (issue_busy),
    .gather_busy      (gather_busy),
    .row_sent         (row_sent),
    .idle             (core_idle),
    .rows_gray        (rows_gray)
  );

  smb_clear_core #(
    .FLAGS(ERROR_FLAGS)
  ) u_clear_core (
    .clk              (clk),
    .core_reset       (core_reset),
    .flag_set         (tag_error),
    .flags            (error_flags),
    .clear_request    (clear_request),
    .clear_mask       (clear_mask),
    .clear_acknowledge(clear_acknowledge)
  );

  // Fabric registers
  smb_ahb_regs #(
    .FLAGS(ERROR_FLAGS)
  ) u_ahb_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .core_idle    (core_idle),
    .core_reset   (core_reset),
    .core_flags   (error_flags),
    .rows_gray    (rows_gray),
    .clear_write  (clear_write),
    .clear_pending(clear_pending),
    .accept_enable(accept_enable)
  );

  smb_clear_fabric #(
    .FLAGS(ERROR_FLAGS)
  ) u_clear_fabric (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clear_write      (clear_write),
    .clear_pending    (clear_pending),
    .clear_request    (clear_request),
    .clear_mask       (clear_mask),
    .clear_acknowledge(clear_acknowledge)
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[24:20] = 5'd0;

endmodule
