// PRACH detector top

module prach
  import prach_pkg::*;
#(
  parameter int DECIM_MULTIPLIERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] sample_tdata,
  input  logic         sample_tvalid,
  output logic         sample_tready,
  input  logic         strobe_subframe,
  input  logic         strobe_slot,

  output logic [63:0]  report_tdata,
  output logic         report_tvalid,
  input  logic         report_tready,
  output logic         report_tlast,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // Scan is stitched in the layout, so the chain inputs stay unconnected here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [11:0]  scan_out
);

  logic reset;
  logic sample_ready;
  logic report_ready;
  logic reg_reset;
  logic reg_port_ready;

  // Resets
  prach_reset_sync #(
    .PORTS (2)
  ) u_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .reset         (reset),
    .port_ready    ({report_ready, sample_ready})
  );

  prach_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .test_mode     (test_mode),
    .async_reset_n (reg_rst_n),
    .reset         (reg_reset),
    .port_ready    (reg_port_ready)
  );

  assign scan_out = '0;

  // Configuration and status
  config_t     cfg;
  frame_load_t frame_load;
  logic        timing_valid;
  logic        engine_busy;
  logic [15:0] lte_overruns;
  logic [15:0] nr_overruns;
  logic [15:0] lte_occasions;
  logic [15:0] nr_occasions;
  logic [15:0] reports;

  prach_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_reset     (reg_reset),
    .reg_port_ready (reg_port_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .frame_load    (frame_load),
    .timing_valid  (timing_valid),
    .engine_busy   (engine_busy),
    .lte_overruns  (lte_overruns),
    .nr_overruns   (nr_overruns),
    .lte_occasions (lte_occasions),
    .nr_occasions  (nr_occasions),
    .reports       (reports)
  );

  // Sample beats
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_subframe;
  logic         beat_slot;

  prach_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .port_ready      (sample_ready),
    .sample_tdata    (sample_tdata),
    .sample_tvalid   (sample_tvalid),
    .sample_tready   (sample_tready),
    .strobe_subframe (strobe_subframe),
    .strobe_slot     (strobe_slot),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_subframe   (beat_subframe),
    .beat_slot       (beat_slot)
  );

  // Scheduler
  logic [1:0]         arm;
  logic [1:0]         align;
  tech_config_t [1:0] arm_config;
  logic [1:0]         capture_start;
  logic [3:0]         capture_repetitions;
  logic [1:0]         capture_done;
  logic               pass_valid;
  logic               pass_ready;
  logic               pass_size;
  pass_tag_t          pass_tag;
  logic               pass_read_done;
  logic               root_load;
  logic               root_accept;
  logic [9:0]         root_u;
  logic               root_size;
  logic               root_prepared;
  logic               root_info_valid;
  logic               root_info_ready;
  root_info_t         root_info;
  logic               scan_done;

  assign arm_config[TECH_LTE] = cfg.lte;
  assign arm_config[TECH_NR] = cfg.nr;

  prach_scheduler u_scheduler (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .frame_load          (frame_load),
    .beat_valid          (beat_valid),
    .beat_subframe       (beat_subframe),
    .beat_slot           (beat_slot),
    .arm                 (arm),
    .align               (align),
    .capture_start       (capture_start),
    .capture_repetitions (capture_repetitions),
    .capture_done        (capture_done),
    .pass_valid          (pass_valid),
    .pass_ready          (pass_ready),
    .pass_size           (pass_size),
    .pass_tag            (pass_tag),
    .pass_read_done      (pass_read_done),
    .root_load           (root_load),
    .root_accept         (root_accept),
    .root_u              (root_u),
    .root_size           (root_size),
    .root_prepared       (root_prepared),
    .root_info_valid     (root_info_valid),
    .root_info_ready     (root_info_ready),
    .root_info           (root_info),
    .scan_done           (scan_done),
    .timing_valid        (timing_valid),
    .engine_busy         (engine_busy),
    .lte_overruns        (lte_overruns),
    .nr_overruns         (nr_overruns),
    .lte_occasions       (lte_occasions),
    .nr_occasions        (nr_occasions),
    .reports             (reports)
  );

  // Front end
  logic               mix_valid;
  logic [4:0]         mix_slot;
  logic signed [16:0] mix_data;
  logic [1:0]         mix_arm;
  logic [1:0]         mix_align;

  prach_mixer u_mixer (
    .clk        (clk),
    .reset      (reset),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .arm        (arm),
    .arm_config (arm_config),
    .align      (align),
    .mix_valid  (mix_valid),
    .mix_slot   (mix_slot),
    .mix_data   (mix_data),
    .mix_arm    (mix_arm),
    .mix_align  (mix_align)
  );

  logic               dec_valid;
  logic               dec_tech;
  logic [2:0]         dec_stream;
  logic               dec_part;
  logic signed [15:0] dec_data;
  logic [1:0]         dec_arm;
  logic [1:0]         dec_align;
  logic [4:0]         dec_lte_phase;
  logic [2:0]         dec_nr_phase;

  prach_decimator #(
    .DECIM_MULTIPLIERS (DECIM_MULTIPLIERS)
  ) u_decimator (
    .clk           (clk),
    .reset         (reset),
    .mix_valid     (mix_valid),
    .mix_slot      (mix_slot),
    .mix_data      (mix_data),
    .mix_arm       (mix_arm),
    .mix_align     (mix_align),
    .dec_valid     (dec_valid),
    .dec_tech      (dec_tech),
    .dec_stream    (dec_stream),
    .dec_part      (dec_part),
    .dec_data      (dec_data),
    .dec_arm       (dec_arm),
    .dec_align     (dec_align),
    .dec_lte_phase (dec_lte_phase),
    .dec_nr_phase  (dec_nr_phase)
  );

  logic        fe_valid;
  logic        fe_tech;
  logic [2:0]  fe_stream;
  logic [11:0] fe_index;
  logic [31:0] fe_data;

  prach_farrow u_farrow (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (beat_valid),
    .arm           (arm),
    .arm_config    (arm_config),
    .dec_valid     (dec_valid),
    .dec_tech      (dec_tech),
    .dec_stream    (dec_stream),
    .dec_part      (dec_part),
    .dec_data      (dec_data),
    .dec_arm       (dec_arm),
    .dec_align     (dec_align),
    .dec_lte_phase (dec_lte_phase),
    .dec_nr_phase  (dec_nr_phase),
    .fe_valid      (fe_valid),
    .fe_tech       (fe_tech),
    .fe_stream     (fe_stream),
    .fe_index      (fe_index),
    .fe_data       (fe_data)
  );

  // Occasion memories
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic [9:0]        read_index;
  logic              read_size;
  pass_tag_t         read_tag;
  logic [31:0]       read_data;
  logic              transform_out_valid;
  logic              transform_out_first;
  logic              transform_out_size;
  pass_tag_t         transform_out_tag;
  logic [9:0]        transform_out_index;
  logic [31:0]       transform_out_data;
  logic [1:0]        accumulator_enable;
  logic [1:0]        accumulator_write;
  logic [1:0][7:0]   accumulator_address;
  logic [127:0]      accumulator_write_data;
  logic [1:0][127:0] accumulator_read_data;

  prach_store u_store (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .fe_valid               (fe_valid),
    .fe_tech                (fe_tech),
    .fe_stream              (fe_stream),
    .fe_index               (fe_index),
    .fe_data                (fe_data),
    .capture_start          (capture_start[TECH_LTE]),
    .capture_done           (capture_done[TECH_LTE]),
    .pass_valid             (pass_valid),
    .pass_ready             (pass_ready),
    .pass_size              (pass_size),
    .pass_tag               (pass_tag),
    .pass_read_done         (pass_read_done),
    .read_valid             (read_valid),
    .read_first             (read_first),
    .read_last              (read_last),
    .read_index             (read_index),
    .read_size              (read_size),
    .read_tag               (read_tag),
    .read_data              (read_data),
    .transform_out_valid    (transform_out_valid),
    .transform_out_tag      (transform_out_tag),
    .transform_out_index    (transform_out_index),
    .transform_out_data     (transform_out_data),
    .accumulator_enable     (accumulator_enable),
    .accumulator_write      (accumulator_write),
    .accumulator_address    (accumulator_address),
    .accumulator_write_data (accumulator_write_data),
    .accumulator_read_data  (accumulator_read_data)
  );

  prach_accumulator u_accumulator (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .fe_valid            (fe_valid),
    .fe_tech             (fe_tech),
    .fe_stream           (fe_stream),
    .fe_index            (fe_index),
    .fe_data             (fe_data),
    .capture_start       (capture_start[TECH_NR]),
    .capture_repetitions (capture_repetitions),
    .capture_done        (capture_done[TECH_NR]),
    .engine_enable       (accumulator_enable),
    .engine_write        (accumulator_write),
    .engine_address      (accumulator_address),
    .engine_write_data   (accumulator_write_data),
    .bank_read_data      (accumulator_read_data)
  );

  // Engine
  logic        transform_in_valid;
  logic        transform_in_first;
  logic        transform_in_size;
  pass_tag_t   transform_in_tag;
  logic [31:0] transform_in_data;

  prach_zc u_zc (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_index         (read_index),
    .read_size          (read_size),
    .read_tag           (read_tag),
    .read_data          (read_data),
    .root_load          (root_load),
    .root_accept        (root_accept),
    .root_u             (root_u),
    .root_size          (root_size),
    .root_prepared      (root_prepared),
    .transform_in_valid (transform_in_valid),
    .transform_in_first (transform_in_first),
    .transform_in_size  (transform_in_size),
    .transform_in_tag   (transform_in_tag),
    .transform_in_data  (transform_in_data)
  );

  prach_transform u_transform (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .transform_in_valid  (transform_in_valid),
    .transform_in_first  (transform_in_first),
    .transform_in_size   (transform_in_size),
    .transform_in_tag    (transform_in_tag),
    .transform_in_data   (transform_in_data),
    .transform_out_valid (transform_out_valid),
    .transform_out_first (transform_out_first),
    .transform_out_size  (transform_out_size),
    .transform_out_tag   (transform_out_tag),
    .transform_out_index (transform_out_index),
    .transform_out_data  (transform_out_data)
  );

  // Detector and reports
  prach_detector u_detector (
    .clk                 (clk),
    .reset               (reset),
    .port_ready          (report_ready),
    .scan_en             (scan_en),
    .transform_out_valid (transform_out_valid),
    .transform_out_first (transform_out_first),
    .transform_out_size  (transform_out_size),
    .transform_out_tag   (transform_out_tag),
    .transform_out_index (transform_out_index),
    .transform_out_data  (transform_out_data),
    .root_info_valid     (root_info_valid),
    .root_info_ready     (root_info_ready),
    .root_info           (root_info),
    .scan_done           (scan_done),
    .report_tdata        (report_tdata),
    .report_tvalid       (report_tvalid),
    .report_tready       (report_tready),
    .report_tlast        (report_tlast)
  );

endmodule
