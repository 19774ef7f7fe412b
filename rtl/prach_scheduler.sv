// Occasion scheduler and engine sequencer

module prach_scheduler
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  config_t     cfg,
  input  frame_load_t frame_load,

  input  logic        beat_valid,
  input  logic        beat_subframe,
  input  logic        beat_slot,

  output logic [1:0]  arm,
  output logic [1:0]  align,

  output logic [1:0]  capture_start,
  output logic [3:0]  capture_repetitions,
  input  logic [1:0]  capture_done,

  output logic        pass_valid,
  input  logic        pass_ready,
  output logic        pass_size,
  output pass_tag_t   pass_tag,
  input  logic        pass_read_done,

  output logic        root_load,
  input  logic        root_accept,
  output logic [9:0]  root_u,
  output logic        root_size,
  input  logic        root_prepared,

  output logic        root_info_valid,
  input  logic        root_info_ready,
  output root_info_t  root_info,
  input  logic        scan_done,

  output logic        timing_valid,
  output logic        engine_busy,
  output logic [15:0] lte_overruns,
  output logic [15:0] nr_overruns,
  output logic [15:0] lte_occasions,
  output logic [15:0] nr_occasions,
  output logic [15:0] reports
);

  // LTE configuration kept from arm for the subframe's occasion
  typedef struct packed {
    logic [9:0]       frame;
    logic [3:0]       subframe;
    logic [15:0]      start;
    logic [4:0]       root_count;
    logic [15:0][9:0] roots;
    logic [17:0]      window;
    logic [6:0]       shifts;
    logic [15:0]      threshold;
  } lte_copy_t;

  // NR configuration kept from arm for the slot's occasions
  typedef struct packed {
    logic [9:0]      frame;
    logic [3:0]      subframe;
    logic [15:0]     period;
    logic [3:0]      repetitions;
    logic [2:0]      root_count;
    logic [7:0][7:0] roots;
    logic [17:0]     window;
    logic [6:0]      shifts;
    logic [15:0]     threshold;
  } nr_copy_t;

  // Job fields that reach the detector
  typedef struct packed {
    logic [9:0]  frame;
    logic [3:0]  subframe;
    logic [2:0]  occasion;
    logic [17:0] window;
    logic [6:0]  shifts;
    logic [15:0] threshold;
  } job_info_t;

  typedef enum logic [2:0] {
    JOB_FREE,
    JOB_CAPTURE,
    JOB_READY,
    JOB_RUN,
    JOB_DRAIN
  } job_state_t;

  typedef enum logic [1:0] {
    PHASE_FORWARD,
    PHASE_SETUP,
    PHASE_INVERSE
  } phase_t;

  localparam int LTE = 0;
  localparam int NR  = 1;

  localparam logic [9:0] GAP_LOAD = 10'(SWITCH_GAP_CYCLES);

  // Frame and subframe count
  logic       sub_beat;
  logic       slot_beat;
  logic       opened_valid;
  logic       load_pending;
  logic [9:0] current_frame;
  logic [3:0] current_subframe;
  logic [9:0] upcoming_frame;
  logic [3:0] upcoming_subframe;
  logic [9:0] following_frame;
  logic [3:0] following_subframe;
  logic [9:0] slot_frame;
  logic [3:0] slot_subframe;
  logic       slot_valid;
  logic [15:0] lte_mask;
  logic [15:0] nr_mask;

  // Occasion timing
  logic           lte_arm_request;
  logic           nr_arm_request;
  logic [1:0]     refused;
  logic           lte_arm;
  logic           nr_arm;
  logic           lte_hit_armed;
  logic           lte_hit_running;
  logic           nr_hit_armed;
  logic           nr_hit_running;
  logic           lte_waiting;
  logic [15:0]    lte_index;
  logic [2:0]     nr_remaining;
  logic [15:0]    nr_index;
  logic [15:0]    nr_next;
  logic [2:0]     nr_count;
  lte_copy_t      lte_copy;
  nr_copy_t       nr_copy;
  logic [1:0]     missed;
  logic [2:0]     refused_occasions [2];
  logic [1:0]     overrun;
  logic [3:0]     overrun_count [2];
  logic [1:0]     take_job;
  logic [2:0]     nr_capture_occasion;

  // Jobs
  job_state_t     job_state [2];
  job_info_t      job [2];
  logic [4:0]       lte_root_count;
  logic [15:0][9:0] lte_roots;
  logic [2:0]       nr_root_count;
  logic [7:0][7:0]  nr_roots;
  logic [3:0]     pending_overruns [2];
  logic [3:0]     release_mark [2];

  // Engine sequencing
  logic           owner_valid;
  logic           owner;
  phase_t         phase;
  logic [2:0]     stream;
  logic [3:0]     lte_root;
  logic [2:0]     nr_root;
  logic           root_loaded;
  logic           info_sent;
  logic           slot;
  logic           choose;
  logic           nr_first;
  logic           lte_first;
  logic           lte_resume;
  logic           in_setup;
  logic           load_done;
  logic           info_done;
  logic           pass_fire;
  logic           info_fire;
  logic           last_stream;
  logic           last_root;
  logic           job_end;
  logic [3:0]     owner_root;
  logic           lte_last_root;
  logic           nr_last_root;
  logic [3:0]     issued_count;
  logic [3:0]     done_count;
  logic [3:0]     done_next;
  logic           last_size;
  logic [9:0]     gap_count;
  logic           gap_ok;
  logic           ready_to_pass;
  job_info_t      owner_job;

  // ---------------------------------------------------------------------------
  // Frame numbering
  // ---------------------------------------------------------------------------

  assign sub_beat = beat_valid && beat_subframe;
  assign slot_beat = beat_valid && beat_slot;

  // A subframe opened by a beat is numbered if timing is valid or a load waits
  assign opened_valid = timing_valid || load_pending;

  // Step the upcoming number, from subframe 9 back to 0
  always_comb begin
    following_frame = upcoming_frame;
    following_subframe = upcoming_subframe + 4'd1;
    if (upcoming_subframe >= 4'd9) begin
      following_frame = upcoming_frame + 10'd1;
      following_subframe = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sub_beat) begin
      current_frame <= upcoming_frame;
      current_subframe <= upcoming_subframe;
    end
    if (frame_load.load) begin
      upcoming_frame <= frame_load.frame;
      upcoming_subframe <= frame_load.subframe;
    end else if (sub_beat) begin
      upcoming_frame <= following_frame;
      upcoming_subframe <= following_subframe;
    end
  end

  // A load that comes with a subframe beat waits for the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      timing_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      if (sub_beat) begin
        timing_valid <= opened_valid;
      end
      if (frame_load.load) begin
        load_pending <= 1'b1;
      end else if (sub_beat) begin
        load_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occasions
  // ---------------------------------------------------------------------------

  assign lte_mask = {6'd0, cfg.lte.subframes};
  assign nr_mask = {6'd0, cfg.nr.subframes};

  // A slot takes the number of the subframe opened with it or last before it
  assign slot_frame = sub_beat ? upcoming_frame : current_frame;
  assign slot_subframe = sub_beat ? upcoming_subframe : current_subframe;
  assign slot_valid = sub_beat ? opened_valid : timing_valid;

  assign lte_arm_request = sub_beat && opened_valid && cfg.lte.enable && lte_mask[upcoming_subframe]
                        && !(cfg.lte.even_frames && upcoming_frame[0]);
  assign nr_arm_request = slot_beat && slot_valid && cfg.nr.enable && nr_mask[slot_subframe];

  // Refuse an arm while the technology's capture still runs. Taking it would
  // restart the front end under the running occasion, so that occasion
  // completes on its own samples and the refused one counts as overruns.
  assign refused[LTE] = lte_arm_request && job_state[LTE] == JOB_CAPTURE;
  assign refused[NR] = nr_arm_request && job_state[NR] == JOB_CAPTURE;
  assign lte_arm = lte_arm_request && !refused[LTE];
  assign nr_arm = nr_arm_request && !refused[NR];

  // Compare the beat index with the occasion start. The arming beat is
  // beat 0, so it compares the start of the live configuration with 0.
  assign lte_hit_armed = cfg.lte.start == 16'd0;
  assign lte_hit_running = lte_waiting && lte_index == lte_copy.start;
  assign nr_hit_armed = cfg.nr.occasions != 3'd0 && cfg.nr.start == 16'd0;
  assign nr_hit_running = nr_remaining != 3'd0 && nr_index == nr_next;

  assign arm[LTE] = lte_arm;
  assign arm[NR] = nr_arm;
  assign align[LTE] = lte_arm ? lte_hit_armed : beat_valid && lte_hit_running;
  assign align[NR] = nr_arm ? nr_hit_armed : beat_valid && nr_hit_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      lte_waiting <= 1'b0;
      lte_index <= '0;
    end else if (lte_arm) begin
      lte_waiting <= !lte_hit_armed;
      lte_index <= 16'd1;
    end else if (beat_valid) begin
      lte_index <= lte_index + 16'd1;
      if (lte_hit_running) begin
        lte_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nr_remaining <= '0;
      nr_index <= '0;
      nr_next <= '0;
      nr_count <= '0;
    end else if (nr_arm) begin
      nr_remaining <= cfg.nr.occasions - {2'd0, nr_hit_armed};
      nr_index <= 16'd1;
      nr_next <= nr_hit_armed ? cfg.nr.period : cfg.nr.start;
      nr_count <= {2'd0, nr_hit_armed};
    end else if (beat_valid) begin
      nr_index <= nr_index + 16'd1;
      if (nr_hit_running) begin
        nr_remaining <= nr_remaining - 3'd1;
        nr_next <= nr_next + nr_copy.period;
        nr_count <= nr_count + 3'd1;
      end
    end
  end

  // Copy the configuration at arm for the occasions of the subframe or slot.
  // An arm comes only with a subframe or slot beat.
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = beat_valid & (beat_subframe | beat_slot);

  prach_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (lte_arm) begin
      lte_copy.frame <= upcoming_frame;
      lte_copy.subframe <= upcoming_subframe;
      lte_copy.start <= cfg.lte.start;
      lte_copy.root_count <= cfg.lte.root_count;
      lte_copy.roots <= cfg.lte.roots;
      lte_copy.window <= cfg.lte.window;
      lte_copy.shifts <= cfg.lte.shifts;
      lte_copy.threshold <= cfg.lte.threshold;
    end
    if (nr_arm) begin
      nr_copy.frame <= slot_frame;
      nr_copy.subframe <= slot_subframe;
      nr_copy.period <= cfg.nr.period;
      nr_copy.repetitions <= cfg.nr.repetitions;
      nr_copy.root_count <= cfg.nr.root_count[2:0];
      for (int r = 0; r < NR_MAX_ROOTS; r++) begin
        nr_copy.roots[r] <= cfg.nr.roots[r][7:0];
      end
      nr_copy.window <= cfg.nr.window;
      nr_copy.shifts <= cfg.nr.shifts;
      nr_copy.threshold <= cfg.nr.threshold;
    end
  end

  // Start a capture if the memory is free, else count an overrun
  for (genvar t = 0; t < 2; t++) begin : g_capture
    assign capture_start[t] = align[t] && job_state[t] == JOB_FREE;
    assign missed[t] = align[t] && job_state[t] != JOB_FREE;
  end

  // Count the occasions of a refused arm too: one for LTE, and every
  // occasion of the slot for NR
  assign refused_occasions[LTE] = 3'd1;
  assign refused_occasions[NR] = cfg.nr.occasions;

  for (genvar t = 0; t < 2; t++) begin : g_overrun
    assign overrun_count[t] = {3'd0, missed[t]} + (refused[t] ? {1'b0, refused_occasions[t]} : 4'd0);
    assign overrun[t] = overrun_count[t] != 4'd0;
  end

  assign capture_repetitions = nr_arm ? cfg.nr.repetitions : nr_copy.repetitions;

  // Hand the copy to the job one cycle after its capture starts, when a copy
  // taken at the same beat has settled
  always_ff @(posedge clk) begin
    if (reset) begin
      take_job <= '0;
    end else begin
      take_job <= capture_start;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start[NR]) begin
      nr_capture_occasion <= nr_arm ? 3'd0 : nr_count;
    end
  end

  // Job copies load in the cycle after a capture start
  logic job_enable;
  logic job_clk;

  assign job_enable = take_job[LTE] | take_job[NR];

  prach_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_enable),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (take_job[LTE]) begin
      job[LTE].frame <= lte_copy.frame;
      job[LTE].subframe <= lte_copy.subframe;
      job[LTE].occasion <= 3'd0;
      job[LTE].window <= lte_copy.window;
      job[LTE].shifts <= lte_copy.shifts;
      job[LTE].threshold <= lte_copy.threshold;
      lte_root_count <= lte_copy.root_count;
      lte_roots <= lte_copy.roots;
    end
    if (take_job[NR]) begin
      job[NR].frame <= nr_copy.frame;
      job[NR].subframe <= nr_copy.subframe;
      job[NR].occasion <= nr_capture_occasion;
      job[NR].window <= nr_copy.window;
      job[NR].shifts <= nr_copy.shifts;
      job[NR].threshold <= nr_copy.threshold;
      nr_root_count <= nr_copy.root_count;
      nr_roots <= nr_copy.roots;
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------

  assign done_next = done_count + 4'd1;

  for (genvar t = 0; t < 2; t++) begin : g_job
    logic start_job;

    assign start_job = t == NR ? nr_first : lte_first;

    always_ff @(posedge clk) begin
      if (reset) begin
        job_state[t] <= JOB_FREE;
      end else begin
        case (job_state[t])
          JOB_FREE: begin
            if (capture_start[t]) begin
              job_state[t] <= JOB_CAPTURE;
            end
          end
          JOB_CAPTURE: begin
            if (capture_done[t]) begin
              job_state[t] <= JOB_READY;
            end
          end
          JOB_READY: begin
            if (start_job) begin
              job_state[t] <= JOB_RUN;
            end
          end
          JOB_RUN: begin
            if (job_end && owner == 1'(t)) begin
              job_state[t] <= JOB_DRAIN;
            end
          end
          default: begin
            if (pass_read_done && done_next == release_mark[t]) begin
              job_state[t] <= JOB_FREE;
            end
          end
        endcase
      end
    end

    // Release after the read that makes the done count reach the job's mark
    always_ff @(posedge clk) begin
      if (job_end && owner == 1'(t)) begin
        release_mark[t] <= issued_count + 4'd1;
      end
    end

    // Overruns since the technology's last header, saturating at 15
    logic [4:0] pending_sum;

    assign pending_sum = {1'b0, pending_overruns[t]} + {1'b0, overrun_count[t]};

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_overruns[t] <= '0;
      end else if (info_fire && owner == 1'(t)) begin
        pending_overruns[t] <= overrun_count[t];
      end else if (overrun[t]) begin
        pending_overruns[t] <= pending_sum[4] ? 4'd15 : pending_sum[3:0];
      end
    end
  end

  assign engine_busy = job_state[LTE] > JOB_CAPTURE || job_state[NR] > JOB_CAPTURE;

  // ---------------------------------------------------------------------------
  // Engine sequencing
  // ---------------------------------------------------------------------------

  // Pick a job when the engine is free, and let a waiting NR job in before
  // the next LTE root is loaded
  assign in_setup = owner_valid && phase == PHASE_SETUP;
  assign choose = !owner_valid || (owner == TECH_LTE && in_setup && !root_loaded && !info_sent);
  assign nr_first = choose && job_state[NR] == JOB_READY;
  assign lte_first = !owner_valid && !nr_first && job_state[LTE] == JOB_READY;
  assign lte_resume = !owner_valid && !nr_first && job_state[LTE] == JOB_RUN;

  assign owner_job = owner == TECH_NR ? job[NR] : job[LTE];
  assign owner_root = owner == TECH_NR ? {1'b0, nr_root} : lte_root;

  // A count of 0 wraps to the full list, so that no job can run forever
  assign lte_last_root = lte_root == 4'(lte_root_count - 5'd1);
  assign nr_last_root = nr_root == nr_root_count - 3'd1;
  assign last_root = owner == TECH_NR ? nr_last_root : lte_last_root;

  // Root set-up
  assign root_load = in_setup && !root_loaded && !nr_first;
  assign root_u = owner == TECH_NR ? {2'd0, nr_roots[nr_root]} : lte_roots[lte_root];
  assign root_size = owner;

  assign root_info_valid = in_setup && !info_sent && !nr_first;
  assign root_info.header.tech = owner;
  assign root_info.header.last_root = last_root;
  assign root_info.header.overruns = pending_overruns[owner];
  assign root_info.header.frame = owner_job.frame;
  assign root_info.header.subframe = owner_job.subframe;
  assign root_info.header.occasion = owner_job.occasion;
  assign root_info.header.root_index = owner_root;
  assign root_info.header.root = root_u;
  assign root_info.size = owner;
  assign root_info.window = owner_job.window;
  assign root_info.shifts = owner_job.shifts;
  assign root_info.threshold = owner_job.threshold;

  assign info_fire = root_info_valid && root_info_ready;
  assign load_done = root_loaded || (root_load && root_accept);
  assign info_done = info_sent || info_fire;

  // A 256-point pass after 1,024-point passes waits until every pass has
  // been read and the switch gap has passed
  assign gap_ok = pass_size == SIZE_1024 || last_size == SIZE_256
               || (issued_count == done_count && gap_count == '0);

  assign ready_to_pass = phase == PHASE_FORWARD || (phase == PHASE_INVERSE && (stream != 3'd0 || root_prepared));
  assign pass_valid = owner_valid && ready_to_pass && gap_ok;
  assign pass_size = owner;
  assign pass_tag.last_stream = last_stream;
  assign pass_tag.first_stream = stream == 3'd0;
  assign pass_tag.slot = slot;
  assign pass_tag.inverse = phase == PHASE_INVERSE;
  assign pass_tag.source = owner;
  assign pass_tag.stream = stream;

  assign pass_fire = pass_valid && pass_ready;
  assign last_stream = stream == 3'd7;
  assign job_end = pass_fire && last_stream && phase == PHASE_INVERSE && last_root;

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_valid <= 1'b0;
      owner <= TECH_LTE;
      phase <= PHASE_FORWARD;
      stream <= '0;
      lte_root <= '0;
      nr_root <= '0;
      root_loaded <= 1'b0;
      info_sent <= 1'b0;
      slot <= 1'b0;
    end else if (nr_first) begin
      owner_valid <= 1'b1;
      owner <= TECH_NR;
      phase <= PHASE_FORWARD;
      nr_root <= '0;
    end else if (lte_first) begin
      owner_valid <= 1'b1;
      owner <= TECH_LTE;
      phase <= PHASE_FORWARD;
      lte_root <= '0;
    end else if (lte_resume) begin
      owner_valid <= 1'b1;
      owner <= TECH_LTE;
      phase <= PHASE_SETUP;
    end else if (in_setup) begin
      root_loaded <= load_done && !info_done;
      info_sent <= info_done && !load_done;
      if (load_done && info_done) begin
        phase <= PHASE_INVERSE;
      end
    end else if (pass_fire) begin
      stream <= stream + 3'd1;
      if (last_stream) begin
        if (phase == PHASE_FORWARD) begin
          phase <= PHASE_SETUP;
        end else begin
          slot <= !slot;
          if (last_root) begin
            owner_valid <= 1'b0;
          end else begin
            phase <= PHASE_SETUP;
            if (owner == TECH_NR) begin
              nr_root <= nr_root + 3'd1;
            end else begin
              lte_root <= lte_root + 4'd1;
            end
          end
        end
      end
    end
  end

  // Passes in flight and the switch gap
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count <= '0;
      done_count <= '0;
      last_size <= SIZE_256;
      gap_count <= '0;
    end else begin
      if (pass_fire) begin
        issued_count <= issued_count + 4'd1;
        last_size <= pass_size;
      end
      if (pass_read_done) begin
        done_count <= done_next;
        gap_count <= GAP_LOAD;
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lte_overruns <= '0;
      nr_overruns <= '0;
      lte_occasions <= '0;
      nr_occasions <= '0;
      reports <= '0;
    end else begin
      if (overrun[LTE]) begin
        lte_overruns <= lte_overruns + {12'd0, overrun_count[LTE]};
      end
      if (overrun[NR]) begin
        nr_overruns <= nr_overruns + {12'd0, overrun_count[NR]};
      end
      if (capture_start[LTE]) begin
        lte_occasions <= lte_occasions + 16'd1;
      end
      if (capture_start[NR]) begin
        nr_occasions <= nr_occasions + 16'd1;
      end
      if (scan_done) begin
        reports <= reports + 16'd1;
      end
    end
  end

endmodule
