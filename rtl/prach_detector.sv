// Power profile, window scan and reports

module prach_detector
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_ready,
  input  logic        scan_en,

  input  logic        transform_out_valid,
  input  logic        transform_out_first,
  input  logic        transform_out_size,
  input  pass_tag_t   transform_out_tag,
  input  logic [9:0]  transform_out_index,
  input  logic [31:0] transform_out_data,

  input  logic        root_info_valid,
  output logic        root_info_ready,
  input  root_info_t  root_info,
  output logic        scan_done,

  output logic [63:0] report_tdata,
  output logic        report_tvalid,
  input  logic        report_tready,
  output logic        report_tlast
);

  // Gate the power and profile pipelines while the transform sends nothing.
  // A point is written to the profile within 15 cycles of leaving the
  // transform, and the gate stays open for 31.
  localparam logic [4:0] ACCUMULATE_CYCLES = 5'd31;

  logic [4:0] accumulate_hold;
  logic       accumulate_enable;
  logic       accumulate_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_hold <= '0;
    end else if (transform_out_valid) begin
      accumulate_hold <= ACCUMULATE_CYCLES;
    end else if (accumulate_hold != '0) begin
      accumulate_hold <= accumulate_hold - 5'd1;
    end
  end

  assign accumulate_enable = reset | transform_out_valid | (accumulate_hold != '0);

  prach_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  // Gate the scan, detection and report data while no root is scanned
  logic scan_active;
  logic scan_enable;
  logic scan_clk;

  assign scan_enable = reset | scan_active;

  prach_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (scan_enable),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  // Power of inverse-transform outputs
  logic        group_valid;
  logic        group_take;
  logic [7:0]  group_word;
  logic [63:0] group_power;
  logic        group_slot;
  logic        group_first;
  logic        group_finish;

  // The position in transform_out_index marks the frame's start as well
  logic [4:0] unused_tag;

  assign unused_tag = {transform_out_first, transform_out_tag.source, transform_out_tag.stream};

  prach_detector_power u_power (
    .clk                   (clk),
    .accumulate_clk        (accumulate_clk),
    .reset                 (reset),
    .transform_out_valid   (transform_out_valid),
    .transform_out_size    (transform_out_size),
    .transform_out_inverse (transform_out_tag.inverse),
    .transform_out_flags   ({transform_out_tag.last_stream, transform_out_tag.first_stream, transform_out_tag.slot}),
    .transform_out_index   (transform_out_index),
    .transform_out_data    (transform_out_data),
    .group_valid           (group_valid),
    .group_take            (group_take),
    .group_word            (group_word),
    .group_power           (group_power),
    .group_slot            (group_slot),
    .group_first           (group_first),
    .group_finish          (group_finish)
  );

  // Profile memory
  logic        scan_request;
  logic        scan_grant;
  logic [7:0]  scan_word;
  logic        scan_slot;
  logic        scan_data_valid;
  logic [63:0] scan_data;
  logic        complete_valid;
  logic        complete_slot;

  prach_detector_profile u_profile (
    .clk             (clk),
    .accumulate_clk  (accumulate_clk),
    .reset           (reset),
    .group_valid     (group_valid),
    .group_take      (group_take),
    .group_word      (group_word),
    .group_power     (group_power),
    .group_slot      (group_slot),
    .group_first     (group_first),
    .group_finish    (group_finish),
    .scan_request    (scan_request),
    .scan_grant      (scan_grant),
    .scan_word       (scan_word),
    .scan_slot       (scan_slot),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot)
  );

  // Window scan
  logic        credit;
  logic        pipeline_empty;
  logic        header_push;
  logic [63:0] header_beat;
  logic        window_valid;
  logic [5:0]  window_index;
  logic [15:0] window_peak;
  logic [9:0]  window_position;
  logic [45:0] window_total;
  logic [10:0] window_count;
  logic        finish;
  root_info_t  root;

  prach_detector_scan u_scan (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .reset           (reset),
    .root_info_valid (root_info_valid),
    .root_info_ready (root_info_ready),
    .root_info       (root_info),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .scan_request    (scan_request),
    .scan_grant      (scan_grant),
    .scan_word       (scan_word),
    .scan_slot       (scan_slot),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .credit          (credit),
    .pipeline_empty  (pipeline_empty),
    .header_push     (header_push),
    .header_beat     (header_beat),
    .window_valid    (window_valid),
    .window_index    (window_index),
    .window_peak     (window_peak),
    .window_position (window_position),
    .window_total    (window_total),
    .window_count    (window_count),
    .finish          (finish),
    .root            (root),
    .active          (scan_active)
  );

  // Noise floor and detection
  logic        result_valid;
  logic        result_detected;
  logic [63:0] result_beat;

  prach_detector_noise u_noise (
    .clk             (scan_clk),
    .reset           (reset),
    .root            (root),
    .window_valid    (window_valid),
    .window_index    (window_index),
    .window_peak     (window_peak),
    .window_position (window_position),
    .window_total    (window_total),
    .window_count    (window_count),
    .result_valid    (result_valid),
    .result_detected (result_detected),
    .result_beat     (result_beat),
    .empty           (pipeline_empty)
  );

  // Reports
  prach_detector_report u_report (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .reset           (reset),
    .port_ready      (port_ready),
    .header_push     (header_push),
    .header_beat     (header_beat),
    .window_issue    (window_valid),
    .result_valid    (result_valid),
    .result_detected (result_detected),
    .result_beat     (result_beat),
    .finish          (finish),
    .credit          (credit),
    .scan_done       (scan_done),
    .report_tdata    (report_tdata),
    .report_tvalid   (report_tvalid),
    .report_tready   (report_tready),
    .report_tlast    (report_tlast)
  );

endmodule
