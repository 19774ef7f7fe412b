// Front-end unit testbench

module frontend_tb
  import prach_pkg::*;
#(
  parameter int DECIM_MULTIPLIERS = 8
);

  localparam int MAX_BEATS = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // Stimulus: data, arm, align, strobes and the gap before the next beat
  logic [271:0] stimulus [MAX_BEATS];
  int beats;
  int sent;
  int gap;
  int taken_count;
  int out_count;
  longint cycle = 0;
  string stimulus_file;
  string result_file;
  int result_handle;
  logic [31:0] lte_step;
  logic [31:0] nr_step;
  logic [31:0] lte_ratio;
  logic [31:0] nr_ratio;
  logic [31:0] lte_step_late;
  logic [31:0] nr_ratio_late;
  logic [3:0] nr_repetitions;
  logic [3:0] nr_repetitions_late;
  int mark_errors;

  logic [255:0] sample_tdata;
  logic sample_tvalid;
  logic sample_tready;
  logic strobe_subframe;
  logic strobe_slot;
  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_subframe;
  logic beat_slot;
  logic [1:0] arm;
  logic [1:0] align;
  tech_config_t [1:0] arm_config;
  logic mix_valid;
  logic [4:0] mix_slot;
  logic signed [16:0] mix_data;
  logic [1:0] mix_arm;
  logic [1:0] mix_align;
  logic dec_valid;
  logic dec_tech;
  logic [2:0] dec_stream;
  logic dec_part;
  logic signed [15:0] dec_data;
  logic [1:0] dec_arm;
  logic [1:0] dec_align;
  logic [4:0] dec_lte_phase;
  logic [2:0] dec_nr_phase;
  logic fe_valid;
  logic fe_tech;
  logic [2:0] fe_stream;
  logic [11:0] fe_index;
  logic [31:0] fe_data;

  always #1 clk = ~clk;

  prach_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .port_ready      (!reset),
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

  // Scheduler stand-in: marks and configuration with each registered beat.
  // Bit 264 of a beat switches to the late configuration at its arms.
  always_comb begin
    arm = '0;
    align = '0;
    arm_config = '0;
    arm_config[0].nco_step = stimulus[out_count][264] ? lte_step_late : lte_step;
    arm_config[0].ratio = lte_ratio;
    arm_config[1].nco_step = nr_step;
    arm_config[1].ratio = stimulus[out_count][264] ? nr_ratio_late : nr_ratio;
    arm_config[1].repetitions = stimulus[out_count][264] ? nr_repetitions_late : nr_repetitions;
    if (beat_valid) begin
      arm = stimulus[out_count][257:256];
      align = stimulus[out_count][259:258];
    end
  end

  // Drive beats with the gaps of the stimulus. The subframe strobe comes a
  // cycle ahead of the beat that it marks, the slot strobe with it.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
    if (!$value$plusargs("beats=%d", beats)) $fatal(1, "no +beats");
    if (!$value$plusargs("lte_step=%h", lte_step)) lte_step = 0;
    if (!$value$plusargs("nr_step=%h", nr_step)) nr_step = 0;
    if (!$value$plusargs("lte_ratio=%h", lte_ratio)) lte_ratio = 32'h4000_0000;
    if (!$value$plusargs("nr_ratio=%h", nr_ratio)) nr_ratio = 32'h4000_0000;
    if (!$value$plusargs("lte_step_late=%h", lte_step_late)) lte_step_late = lte_step;
    if (!$value$plusargs("nr_ratio_late=%h", nr_ratio_late)) nr_ratio_late = nr_ratio;
    if (!$value$plusargs("nr_repetitions=%d", nr_repetitions)) nr_repetitions = 1;
    if (!$value$plusargs("nr_repetitions_late=%d", nr_repetitions_late)) nr_repetitions_late = nr_repetitions;
    $readmemh(stimulus_file, stimulus);
    result_handle = $fopen(result_file, "w");
    sample_tvalid = 1'b0;
    sample_tdata = '0;
    strobe_subframe = 1'b0;
    strobe_slot = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    for (sent = 0; sent < beats; sent++) begin
      gap = int'(stimulus[sent][271:265]);
      repeat (gap - 2) @(negedge clk);
      strobe_subframe = stimulus[sent][260];
      @(negedge clk);
      strobe_subframe = 1'b0;
      strobe_slot = stimulus[sent][261];
      sample_tvalid = 1'b1;
      sample_tdata = stimulus[sent][255:0];
      if (!sample_tready) $fatal(1, "sample_tready low out of reset");
      @(negedge clk);
      sample_tvalid = 1'b0;
      strobe_slot = 1'b0;
    end
    repeat (4000) @(posedge clk);
    $display("frontend_tb: %0d beats, %0d mark errors", taken_count, mark_errors);
    $fclose(result_handle);
    $finish;
  end

  // Record taken beats and front-end outputs with their cycles
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      taken_count <= 0;
      out_count <= 0;
      mark_errors <= 0;
    end else begin
      if (sample_tvalid & sample_tready) begin
        taken_count <= taken_count + 1;
        $fwrite(result_handle, "B %0d %0d\n", taken_count, cycle);
        if (taken_count % 5000 == 0) $display("frontend_tb: beat %0d", taken_count);
      end
      if (beat_valid) begin
        out_count <= out_count + 1;
        if ({beat_slot, beat_subframe} != stimulus[out_count][261:260]) begin
          mark_errors <= mark_errors + 1;
        end
      end
      if (fe_valid) begin
        $fwrite(result_handle, "F %0d %0d %0d %0d %0d %0d\n", fe_tech, fe_stream, fe_index,
                $signed(fe_data[15:0]), $signed(fe_data[31:16]), cycle);
      end
    end
  end

endmodule
