// Scheduler unit testbench

`timescale 1ps/1ps

module scheduler_tb;
  import prach_pkg::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;
  config_t     cfg;
  frame_load_t frame_load;
  logic        beat_valid = 1'b0;
  logic        beat_subframe = 1'b0;
  logic        beat_slot = 1'b0;
  logic [1:0]  arm;
  logic [1:0]  align;
  logic [1:0]  capture_start;
  logic [3:0]  capture_repetitions;
  logic [1:0]  capture_done;
  logic        pass_valid;
  logic        pass_ready;
  logic        pass_size;
  pass_tag_t   pass_tag;
  logic        pass_read_done;
  logic        root_load;
  logic        root_accept;
  logic [9:0]  root_u;
  logic        root_size;
  logic        root_prepared;
  logic        root_info_valid;
  logic        root_info_ready;
  root_info_t  root_info;
  logic        scan_done;
  logic        timing_valid;
  logic        engine_busy;
  logic [15:0] lte_overruns;
  logic [15:0] nr_overruns;
  logic [15:0] lte_occasions;
  logic [15:0] nr_occasions;
  logic [15:0] reports;

  always #452 clk = !clk;

  prach_scheduler dut (.*);

  int cycle = 0;
  int errors = 0;
  int test_errors = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      test_errors++;
      if (errors < 40) $display("  mismatch at cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Store model, as prach_store issues points
  // ---------------------------------------------------------------------------

  logic       issue_valid_q = 1'b0;
  logic       issue_last_q = 1'b0;
  int         issue_point;
  logic       issue_size;
  pass_tag_t  issue_tag;
  logic [3:0] read_last_pipe = '0;
  pass_tag_t  read_tag_pipe [4];
  logic [3:0] read_first_pipe = '0;
  logic       read_size_pipe [4];

  assign pass_ready = !issue_valid_q || issue_last_q;
  assign pass_read_done = read_last_pipe[3];

  always @(posedge clk) begin
    logic take;
    logic valid_now;
    logic last_now;
    int   point_now;
    take = pass_valid && pass_ready;
    valid_now = take || (issue_valid_q && !issue_last_q);
    point_now = take ? 0 : issue_point + 1;
    if (take) begin
      issue_size <= pass_size;
      issue_tag <= pass_tag;
    end
    last_now = valid_now && point_now == ((take ? pass_size : issue_size) == SIZE_256 ? 255 : 1023);
    issue_valid_q <= reset ? 1'b0 : valid_now;
    issue_last_q <= last_now;
    issue_point <= point_now;
    read_last_pipe <= reset ? '0 : {read_last_pipe[2:0], last_now};
    read_first_pipe <= reset ? '0 : {read_first_pipe[2:0], take};
    read_tag_pipe[0] <= take ? pass_tag : issue_tag;
    read_size_pipe[0] <= take ? pass_size : issue_size;
    for (int i = 1; i < 4; i++) begin
      read_tag_pipe[i] <= read_tag_pipe[i - 1];
      read_size_pipe[i] <= read_size_pipe[i - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // zc model: pending root prepared after a delay, active at the first point
  // of an inverse pass with first_stream
  // ---------------------------------------------------------------------------

  int  zc_state = 0;
  int  zc_delay;
  int  prepare_cycles = 40;

  assign root_accept = zc_state == 0;
  assign root_prepared = zc_state == 2;

  always @(posedge clk) begin
    if (reset) begin
      zc_state <= 0;
    end else begin
      case (zc_state)
        0: if (root_load) begin zc_state <= 1; zc_delay <= prepare_cycles; end
        1: if (zc_delay == 0) zc_state <= 2; else zc_delay <= zc_delay - 1;
        default: if (read_first_pipe[2] && read_tag_pipe[2].inverse && read_tag_pipe[2].first_stream) zc_state <= 0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Detector model: two roots held, a root's scan ends some cycles after its
  // last pass has been read
  // ---------------------------------------------------------------------------

  int held_roots = 0;
  int scan_timer [$];
  int scan_cycles = 300;
  logic info_block = 1'b0;

  assign root_info_ready = held_roots < 2 && !info_block;

  always @(posedge clk) begin
    logic done;
    done = 1'b0;
    if (reset) begin
      held_roots <= 0;
      scan_timer.delete();
    end else begin
      foreach (scan_timer[i]) scan_timer[i]--;
      if (scan_timer.size() > 0 && scan_timer[0] <= 0) begin
        void'(scan_timer.pop_front());
        done = 1'b1;
      end
      if (read_last_pipe[3] && read_tag_pipe[3].inverse && read_tag_pipe[3].last_stream) begin
        scan_timer.push_back(scan_cycles);
      end
      held_roots <= held_roots + (root_info_valid && root_info_ready ? 1 : 0) - (done ? 1 : 0);
    end
    scan_done <= done;
  end

  // ---------------------------------------------------------------------------
  // Capture model
  // ---------------------------------------------------------------------------

  int capture_cycles [2] = '{200, 150};
  int capture_timer [2] = '{-1, -1};
  int capture_hold = 0;

  always @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      capture_done[t] <= 1'b0;
      if (reset) begin
        capture_timer[t] <= -1;
      end else if (capture_start[t]) begin
        capture_timer[t] <= capture_cycles[t];
      end else if (capture_timer[t] == 0 && capture_hold == 0) begin
        capture_done[t] <= 1'b1;
        capture_timer[t] <= -1;
      end else if (capture_timer[t] > 0) begin
        capture_timer[t] <= capture_timer[t] - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks, always on
  // ---------------------------------------------------------------------------

  // Reference of each technology's job: memory held, expected next step
  bit  held [2];
  bit  captured [2];
  int  job_root [2];
  int  job_stream [2];
  bit  job_forward [2];
  bit  job_loaded [2];
  bit  job_informed [2];
  bit  job_ready [2];
  int  job_ready_cycle [2];
  int  job_roots [2];
  logic [9:0] job_list [2][16];
  int  overruns_since [2];
  int  roots_done = 0;
  int  last_big_read = -100000;
  logic last_pass_size = SIZE_256;
  int  pass_cycle [2];
  int  active_tech = -1;
  int  pass_log [$];
  int  overrun_events [2];
  int  aligns [2];
  int  arms [2];
  int  starts [2];
  logic [9:0] expected_frame [2];
  logic [3:0] expected_subframe [2];
  int  job_occasion [2];

  // Configuration snapshot at arm, as the specification asks
  int  arm_roots [2];
  logic [9:0] arm_list [2][16];
  logic [9:0] arm_frame [2];
  logic [3:0] arm_subframe [2];
  logic [3:0] arm_repetitions;
  logic [9:0] job_frame [2];
  logic [3:0] job_subframe [2];
  int  slot_occasion;

  // Arm requests of the next marked beat, set by the stimulus. A request is
  // refused while the technology's capture runs.
  bit  requested [2];
  bit  capturing [2];
  int  requests [2];
  int  refusals [2];
  int  header_overruns [2][$];

  function automatic int saturate(input int count);
    return count > 15 ? 15 : count;
  endfunction

  function automatic string tech_name(input int t);
    if (t == 0) return "LTE";
    return "NR";
  endfunction

  function automatic int root_count(input int t, input logic [4:0] count);
    if (t == 0) return ((int'(count) + 15) % 16) + 1;
    return ((int'(count[2:0]) + 7) % 8) + 1;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < 2; t++) begin
        held[t] = 1'b0;
        captured[t] = 1'b0;
        capturing[t] = 1'b0;
        job_ready[t] = 1'b0;
        overruns_since[t] = 0;
      end
      roots_done = 0;
      last_pass_size = SIZE_256;
      active_tech = -1;
    end else begin
      // Arms and copies
      for (int t = 0; t < 2; t++) begin
        if (beat_valid && (beat_subframe || beat_slot)) begin
          check(arm[t] == (requested[t] && !capturing[t]),
                $sformatf("%s arm %0d, requested %0d with the capture running %0d", tech_name(t), arm[t], requested[t], capturing[t]));
          if (requested[t]) requests[t]++;
          if (requested[t] && capturing[t]) begin
            automatic int occasions = t == 0 ? 1 : int'(cfg.nr.occasions);
            refusals[t]++;
            overrun_events[t] += occasions;
            overruns_since[t] = saturate(overruns_since[t] + occasions);
          end
        end else begin
          check(!arm[t], "arm only with a marked beat");
        end
        if (arm[t]) begin
          arms[t]++;
          arm_roots[t] = root_count(t, t == 0 ? cfg.lte.root_count : cfg.nr.root_count);
          for (int r = 0; r < 16; r++) arm_list[t][r] = t == 0 ? cfg.lte.roots[r] : cfg.nr.roots[r];
          arm_frame[t] = expected_frame[t];
          arm_subframe[t] = expected_subframe[t];
          if (t == 1) begin
            arm_repetitions = cfg.nr.repetitions;
            slot_occasion = 0;
          end
        end
        if (align[t]) begin
          aligns[t]++;
        end
        check(!capture_start[t] || align[t], "capture starts only with align");
        check(capture_start[t] == (align[t] && !held[t]), $sformatf("capture start of %0d follows the memory", t));
        if (align[t] && held[t]) begin
          overrun_events[t]++;
          if (overruns_since[t] < 15) overruns_since[t]++;
        end
        if (capture_start[t]) begin
          starts[t]++;
          held[t] = 1'b1;
          capturing[t] = 1'b1;
          job_frame[t] = arm_frame[t];
          job_subframe[t] = arm_subframe[t];
          if (t == 1) check(capture_repetitions == arm_repetitions, "capture repetitions from the copy taken at arm");
          job_root[t] = 0;
          job_stream[t] = 0;
          job_forward[t] = 1'b1;
          job_loaded[t] = 1'b0;
          job_informed[t] = 1'b0;
          job_roots[t] = arm_roots[t];
          job_list[t] = arm_list[t];
          job_occasion[t] = t == 1 ? slot_occasion : 0;
        end
        if (t == 1 && align[1]) slot_occasion++;
        if (capture_done[t]) begin
          captured[t] = 1'b1;
          capturing[t] = 1'b0;
          job_ready[t] = 1'b1;
          job_ready_cycle[t] = cycle;
        end
      end
      if (beat_valid && (beat_subframe || beat_slot)) requested = '{1'b0, 1'b0};

      // Root set-up
      if (root_load && root_accept) begin
        automatic int t = root_size;
        check(active_tech == -1 || active_tech == t, "root load inside another job's root");
        if (t == 0 && job_ready[1] && cycle - job_ready_cycle[1] > 2) begin
          check(1'b0, "LTE root loaded while an NR job waits");
        end
        check(!job_forward[t] && !job_loaded[t], "root load in order");
        check(root_u == job_list[t][job_root[t]], $sformatf("root %0d of %0d: u %0d, expected %0d", job_root[t], t, root_u, job_list[t][job_root[t]]));
        job_loaded[t] = 1'b1;
        active_tech = t;
      end
      if (root_info_valid && root_info_ready) begin
        automatic int t = root_info.header.tech;
        check(!job_forward[t] && !job_informed[t], "root info in order");
        check(root_info.header.root_index == 4'(job_root[t]), "root index");
        check(root_info.header.last_root == (job_root[t] == job_roots[t] - 1), "last root flag");
        check(root_info.header.root == job_list[t][job_root[t]], "header root");
        check(root_info.header.overruns == 4'(overruns_since[t]), $sformatf("header overruns %0d, expected %0d", root_info.header.overruns, overruns_since[t]));
        check(root_info.header.occasion == 3'(job_occasion[t]), "header occasion");
        check(root_info.header.frame == job_frame[t] && root_info.header.subframe == job_subframe[t],
              $sformatf("header number %0d.%0d, expected %0d.%0d", root_info.header.frame, root_info.header.subframe, job_frame[t], job_subframe[t]));
        header_overruns[t].push_back(root_info.header.overruns);
        check(root_info.size == root_info.header.tech, "root info size");
        overruns_since[t] = 0;
        job_informed[t] = 1'b1;
        active_tech = t;
      end

      // Passes
      if (pass_valid && pass_ready) begin
        automatic int t = pass_tag.source;
        check(pass_size == pass_tag.source, "pass size follows the source");
        check(held[t] && captured[t], "pass of a captured job");
        check(pass_tag.stream == 3'(job_stream[t]), $sformatf("pass stream %0d, expected %0d", pass_tag.stream, job_stream[t]));
        check(pass_tag.first_stream == (job_stream[t] == 0) && pass_tag.last_stream == (job_stream[t] == 7), "stream flags");
        check(pass_tag.inverse == !job_forward[t], "pass direction");
        if (!job_forward[t]) begin
          check(job_loaded[t] && job_informed[t], "inverse pass after its root set-up");
          check(pass_tag.slot == roots_done[0], "profile slot toggles every root");
          check(job_stream[t] != 0 || root_prepared, "first pass waits for the prepared root");
        end
        if (pass_size == SIZE_256 && last_pass_size == SIZE_1024) begin
          check(cycle - last_big_read > SWITCH_GAP_CYCLES, $sformatf("switch gap %0d", cycle - last_big_read));
        end
        if (job_stream[t] != 0) begin
          check(cycle - pass_cycle[t] == (t == 0 ? 1024 : 256), $sformatf("passes of a root back to back (%0d)", cycle - pass_cycle[t]));
        end
        pass_cycle[t] = cycle;
        last_pass_size = pass_size;
        pass_log.push_back(cycle);
        job_ready[t] = 1'b0;
        active_tech = t;
        job_stream[t]++;
        if (job_stream[t] == 8) begin
          job_stream[t] = 0;
          if (job_forward[t]) begin
            job_forward[t] = 1'b0;
          end else begin
            roots_done++;
            job_root[t]++;
            job_loaded[t] = 1'b0;
            job_informed[t] = 1'b0;
            active_tech = -1;
          end
        end
      end

      // Release after the read of the job's last pass
      if (pass_read_done) begin
        if (read_size_pipe[3] == SIZE_1024) last_big_read = cycle;
        if (read_tag_pipe[3].inverse && read_tag_pipe[3].last_stream
            && job_root[read_tag_pipe[3].source] == job_roots[read_tag_pipe[3].source]) begin
          held[read_tag_pipe[3].source] = 1'b0;
          captured[read_tag_pipe[3].source] = 1'b0;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      check(engine_busy == (captured[0] || captured[1]), "ENGINE_BUSY");
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int beat_count = 0;
  int beat_of_slot [2];
  int align_beats [2][$];

  always @(posedge clk) begin
    if (beat_valid) begin
      beat_count <= beat_count + 1;
      for (int t = 0; t < 2; t++) begin
        if (arm[t]) beat_of_slot[t] = 0;
        if (align[t]) align_beats[t].push_back(beat_of_slot[t]);
        beat_of_slot[t]++;
      end
    end
  end

  // One beat every 36 cycles, with a subframe or slot mark as asked
  task automatic beat(input bit subframe, input bit slot_mark);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_subframe = subframe;
    beat_slot = slot_mark;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_subframe = 1'b0;
    beat_slot = 1'b0;
    repeat (34) @(negedge clk);
  endtask

  task automatic beats(input int count);
    repeat (count) beat(1'b0, 1'b0);
  endtask

  task automatic load_frame(input logic [9:0] frame, input logic [3:0] subframe);
    @(negedge clk);
    frame_load.load = 1'b1;
    frame_load.frame = frame;
    frame_load.subframe = subframe;
    @(negedge clk);
    frame_load.load = 1'b0;
  endtask

  task automatic do_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    for (int t = 0; t < 2; t++) begin
      aligns[t] = 0;
      arms[t] = 0;
      starts[t] = 0;
      overrun_events[t] = 0;
      requests[t] = 0;
      refusals[t] = 0;
      align_beats[t].delete();
      header_overruns[t].delete();
    end
  endtask

  task automatic begin_test(input string name);
    test_errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, test_errors);
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((engine_busy || held[0] || held[1]) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "jobs finish");
  endtask

  // Check the overrun counters just after the next marked beat
  task automatic expect_overruns_at_beat(input int lte_step, input int nr_step);
    logic [15:0] lte_before;
    logic [15:0] nr_before;
    lte_before = lte_overruns;
    nr_before = nr_overruns;
    @(posedge clk iff beat_valid && (beat_subframe || beat_slot));
    #1;
    check(lte_overruns == lte_before + 16'(lte_step),
          $sformatf("LTE_OVERRUNS stepped by %0d, expected %0d", lte_overruns - lte_before, lte_step));
    check(nr_overruns == nr_before + 16'(nr_step),
          $sformatf("NR_OVERRUNS stepped by %0d, expected %0d", nr_overruns - nr_before, nr_step));
  endtask

  // Default configuration
  task automatic base_config();
    cfg = '0;
    cfg.lte.enable = 1'b1;
    cfg.lte.subframes = 10'b10_0000_0101;
    cfg.lte.even_frames = 1'b1;
    cfg.lte.start = 16'd5;
    cfg.lte.root_count = 5'd3;
    for (int r = 0; r < 16; r++) cfg.lte.roots[r] = 10'(100 + 7 * r);
    cfg.lte.window = 18'h1_2345;
    cfg.lte.shifts = 7'd13;
    cfg.lte.threshold = 16'h3C00;
    cfg.nr.enable = 1'b1;
    cfg.nr.subframes = 10'b11_1111_0111;
    cfg.nr.start = 16'd2;
    cfg.nr.occasions = 3'd3;
    cfg.nr.period = 16'd7;
    cfg.nr.repetitions = 4'd2;
    cfg.nr.root_count = 5'd2;
    for (int r = 0; r < 8; r++) cfg.nr.roots[r] = 10'(20 + 3 * r);
    cfg.nr.window = 18'h0_0321;
    cfg.nr.shifts = 7'd5;
    cfg.nr.threshold = 16'h4000;
  endtask

  // Subframe number that the TB expects from a load
  logic [9:0] model_frame;
  logic [3:0] model_subframe;
  int lte_start_copy;

  task automatic subframe_beat(input bit with_slot);
    // Predict this subframe's arm requests before the beat
    requested[0] = cfg.lte.enable && cfg.lte.subframes[model_subframe] && !(cfg.lte.even_frames && model_frame[0]);
    requested[1] = with_slot && cfg.nr.enable && cfg.nr.subframes[model_subframe];
    if (requested[0]) begin
      expected_frame[0] = model_frame;
      expected_subframe[0] = model_subframe;
    end
    if (requested[1]) begin
      expected_frame[1] = model_frame;
      expected_subframe[1] = model_subframe;
    end
    beat(1'b1, with_slot);
    if (model_subframe == 9) begin
      model_subframe = 0;
      model_frame = model_frame + 1;
    end else begin
      model_subframe = model_subframe + 1;
    end
  endtask

  initial begin
    frame_load = '0;
    base_config();
    do_reset();

    // Arms, aligns and frame numbering, with the engine held back
    begin_test("timing_needs_frame_load");
    capture_hold = 1;
    repeat (3) begin
      fork
        begin
          @(posedge clk iff beat_valid);
          check(arm == 2'b00 && align == 2'b00, "no occasion before a frame load");
        end
        beat(1'b1, 1'b1);
      join
      beats(20);
    end
    check(!timing_valid, "TIMING_VALID clear before a load");
    end_test("timing_needs_frame_load");

    begin_test("frame_numbering_and_arms");
    load_frame(10'd1022, 4'd8);
    model_frame = 10'd1022;
    model_subframe = 4'd8;
    for (int i = 0; i < 14; i++) begin
      subframe_beat(1'b1);
      check(timing_valid, "TIMING_VALID from the first subframe after the load");
      beats(30);
    end
    // Slot beats between subframe beats take the last subframe's number
    expected_frame[1] = model_subframe == 0 ? model_frame - 1 : model_frame;
    expected_subframe[1] = model_subframe == 0 ? 4'd9 : model_subframe - 1;
    requested[1] = cfg.nr.subframes[expected_subframe[1]];
    beat(1'b0, 1'b1);
    beats(30);
    end_test("frame_numbering_and_arms");

    begin_test("align_beats_and_overruns");
    check(align_beats[0].size() == arms[0], "one LTE align per arm");
    foreach (align_beats[0][i]) check(align_beats[0][i] == 5, $sformatf("LTE align at beat %0d", align_beats[0][i]));
    check(align_beats[1].size() == 3 * arms[1], "three NR aligns per arm");
    foreach (align_beats[1][i]) check(align_beats[1][i] == 2 + 7 * (i % 3), $sformatf("NR align %0d at beat %0d", i, align_beats[1][i]));
    check(starts[0] == 1 && starts[1] == 1, "one capture per technology while the memory is held");
    check(arms[0] == 1 && arms[1] == 1, "one arm per technology while its capture runs");
    check(refusals[0] == 1 && refusals[1] == 13, $sformatf("refused arms %0d and %0d, expected 1 and 13", refusals[0], refusals[1]));
    check(lte_occasions == 16'(starts[0]) && nr_occasions == 16'(starts[1]), "occasion counters");
    check(lte_overruns == 16'(overrun_events[0]) && nr_overruns == 16'(overrun_events[1]), "overrun counters");
    check(lte_overruns == 16'(aligns[0] - 1 + refusals[0]) && nr_overruns == 16'(aligns[1] - 1 + 3 * refusals[1]),
          "every later occasion and every occasion of a refused arm overruns");
    end_test("align_beats_and_overruns");

    begin_test("reset_releases_memories");
    do_reset();
    capture_hold = 0;
    check(!timing_valid && lte_overruns == 0 && engine_busy == 0, "reset clears timing and counts");
    base_config();
    cfg.lte.start = 16'd0;
    cfg.nr.start = 16'd0;
    cfg.nr.occasions = 3'd1;
    load_frame(10'd4, 4'd0);
    model_frame = 10'd4;
    model_subframe = 4'd0;
    subframe_beat(1'b1);
    check(starts[0] == 1 && starts[1] == 1, "captures start at beat 0 after reset");
    check(align_beats[0][0] == 0 && align_beats[1][0] == 0, "start 0 aligns with arm");
    beats(4);
    wait_idle(200000);
    end_test("reset_releases_memories");

    // LTE job with an NR job that arrives during LTE root 1
    begin_test("nr_preempts_lte");
    base_config();
    cfg.lte.subframes = 10'h3FF;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.start = 16'd1;
    cfg.nr.subframes = 10'h000;
    cfg.nr.occasions = 3'd1;
    cfg.nr.start = 16'd1;
    subframe_beat(1'b0);
    beats(3);
    cfg.nr.subframes = 10'h3FF;
    // Wait until LTE root 1 runs
    while (!(job_root[0] == 1 && job_stream[0] >= 2)) @(negedge clk);
    expected_frame[1] = model_subframe == 0 ? model_frame - 1 : model_frame;
    expected_subframe[1] = model_subframe == 0 ? 4'd9 : model_subframe - 1;
    requested[1] = 1'b1;
    fork
      begin
        @(posedge clk iff beat_valid);
        check(arm == 2'b10, "NR arm alone");
      end
      beat(1'b0, 1'b1);
    join
    beats(2);
    wait_idle(300000);
    check(starts[0] == 2 && starts[1] == 2, "both jobs captured");
    end_test("nr_preempts_lte");

    begin_test("commit_after_arm");
    base_config();
    cfg.lte.subframes = 10'h3FF;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.start = 16'd6;
    cfg.lte.root_count = 5'd1;
    cfg.nr.subframes = 10'h3FF;
    cfg.nr.occasions = 3'd2;
    cfg.nr.root_count = 5'd1;
    capture_cycles[1] = 10;
    align_beats[1].delete();
    subframe_beat(1'b1);
    cfg.lte.start = 16'd2;
    cfg.lte.roots[0] = 10'd999;
    cfg.nr.period = 16'd3;
    cfg.nr.occasions = 3'd1;
    cfg.nr.roots[0] = 10'd998;
    beats(12);
    check(align_beats[0][align_beats[0].size() - 1] == 6, "LTE align from the copy taken at arm");
    check(align_beats[1].size() == 2 && align_beats[1][1] == 9, "NR aligns from the copy taken at arm");
    wait_idle(300000);
    capture_cycles[1] = 150;
    end_test("commit_after_arm");

    begin_test("load_with_subframe_beat_waits");
    base_config();
    cfg.nr.enable = 1'b0;
    cfg.lte.enable = 1'b0;
    @(negedge clk);
    frame_load.load = 1'b1;
    frame_load.frame = 10'd77;
    frame_load.subframe = 4'd3;
    beat_valid = 1'b1;
    beat_subframe = 1'b1;
    @(negedge clk);
    frame_load.load = 1'b0;
    beat_valid = 1'b0;
    beat_subframe = 1'b0;
    beats(3);
    model_frame = 10'd77;
    model_subframe = 4'd3;
    cfg.lte.enable = 1'b1;
    cfg.lte.subframes = 10'h008;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.root_count = 5'd0;
    subframe_beat(1'b0);
    beats(8);
    wait_idle(400000);
    check(job_roots[0] == 16, "a root count of 0 runs 16 roots");
    end_test("load_with_subframe_beat_waits");

    // NR occasions closer than a job: the later ones overrun and the next
    // header counts them
    begin_test("nr_overrun_header");
    base_config();
    cfg.lte.enable = 1'b0;
    cfg.nr.subframes = 10'h3FF;
    cfg.nr.occasions = 3'd4;
    cfg.nr.start = 16'd3;
    cfg.nr.period = 16'd40;
    cfg.nr.root_count = 5'd1;
    capture_cycles[1] = 20;
    info_block = 1'b1;
    subframe_beat(1'b1);
    beats(140);
    info_block = 1'b0;
    wait_idle(200000);
    subframe_beat(1'b1);
    beats(4);
    wait_idle(200000);
    check(nr_overruns >= 16'd3, "NR overruns counted");
    end_test("nr_overrun_header");

    begin_test("sustained_lte_no_gap");
    base_config();
    cfg.nr.enable = 1'b0;
    cfg.lte.subframes = 10'h3FF;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.root_count = 5'd16;
    prepare_cycles = 800;
    pass_log.delete();
    subframe_beat(1'b0);
    beats(8);
    wait_idle(400000);
    check(pass_log.size() == 8 * 17, "136 passes");
    check(pass_log[pass_log.size() - 1] - pass_log[0] == 1024 * (8 * 17 - 1), "passes back to back across roots");
    end_test("sustained_lte_no_gap");

    // Roots that take longer to prepare than a pass hold the first pass back
    begin_test("slow_root_preparation");
    base_config();
    cfg.lte.enable = 1'b0;
    cfg.nr.subframes = 10'h3FF;
    cfg.nr.occasions = 3'd1;
    cfg.nr.root_count = 5'd3;
    prepare_cycles = 700;
    subframe_beat(1'b1);
    beats(4);
    wait_idle(200000);
    check(starts[1] >= 1, "NR job ran");
    prepare_cycles = 40;
    end_test("slow_root_preparation");

    // An LTE capture that runs into the next armed subframe refuses the arm
    // there, and NR still arms at that beat
    begin_test("refused_lte_arm");
    do_reset();
    base_config();
    cfg.lte.subframes = 10'h3FF;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.start = 16'd5;
    cfg.lte.root_count = 5'd2;
    cfg.nr.subframes = 10'h3FF;
    cfg.nr.occasions = 3'd1;
    cfg.nr.root_count = 5'd1;
    capture_cycles[0] = 1500;
    capture_cycles[1] = 20;
    load_frame(10'd300, 4'd4);
    model_frame = 10'd300;
    model_subframe = 4'd4;
    subframe_beat(1'b0);
    beats(30);
    check(capturing[0] && starts[0] == 1, "LTE capture runs at the next subframe");

    // Change the live settings that a copy at the refused beat would take
    cfg.lte.start = 16'd0;
    cfg.lte.root_count = 5'd1;
    cfg.lte.roots[0] = 10'd555;
    cfg.lte.window = 18'h0_0777;
    fork
      expect_overruns_at_beat(1, 0);
      subframe_beat(1'b1);
    join
    check(refusals[0] == 1 && arms[0] == 1 && arms[1] == 1, "LTE refused and NR armed at the same beat");
    check(lte_occasions == 16'd1 && aligns[0] == 1, "no LTE occasion from the refused subframe");
    check(dut.lte_copy.frame == 10'd300 && dut.lte_copy.subframe == 4'd4 && dut.lte_copy.start == 16'd5
          && dut.lte_copy.root_count == 5'd2 && dut.lte_copy.roots[0] == 10'd100 && dut.lte_copy.window == 18'h1_2345,
          "LTE copy kept from the running subframe");
    beats(40);
    check(!capturing[0] && aligns[0] == 1, "running capture ends with no further LTE align");

    // Arm again once the capture has ended, with the store still held
    while (header_overruns[0].size() == 0) @(negedge clk);
    fork
      expect_overruns_at_beat(1, 0);
      subframe_beat(1'b0);
    join
    check(arms[0] == 2 && refusals[0] == 1, "LTE arm taken after the capture ended");
    beats(4);
    wait_idle(300000);
    check(header_overruns[0].size() == 2 && header_overruns[0][0] == 1 && header_overruns[0][1] == 1,
          "LTE headers carry the refused and the missed occasion");
    check(header_overruns[1].size() == 1 && header_overruns[1][0] == 0, "NR header carries no overrun");
    check(lte_overruns == 16'd2 && nr_overruns == 16'd0 && lte_occasions == 16'd1 && nr_occasions == 16'd1,
          "status counters");
    check(align_beats[0].size() == 2 && align_beats[0][0] == 5 && align_beats[0][1] == 0, "LTE align beats");
    capture_cycles = '{200, 150};
    end_test("refused_lte_arm");

    // Slot beats during an NR capture are refused and count every occasion of
    // the refused slot, while the running slot keeps its own timing and copy
    begin_test("refused_nr_arm");
    do_reset();
    base_config();
    cfg.lte.subframes = 10'b00_0010_0000;
    cfg.lte.even_frames = 1'b0;
    cfg.lte.root_count = 5'd1;
    cfg.nr.subframes = 10'h3FF;
    cfg.nr.occasions = 3'd3;
    cfg.nr.start = 16'd2;
    cfg.nr.period = 16'd600;
    cfg.nr.repetitions = 4'd2;
    cfg.nr.root_count = 5'd1;
    capture_cycles[1] = 1000;
    load_frame(10'd511, 4'd4);
    model_frame = 10'd511;
    model_subframe = 4'd4;
    subframe_beat(1'b1);
    beats(9);
    check(capturing[1] && starts[1] == 1, "NR capture runs at the next slot");

    // Change the live settings that a copy at a refused beat would take
    cfg.nr.occasions = 3'd5;
    cfg.nr.start = 16'd1;
    cfg.nr.period = 16'd13;
    cfg.nr.repetitions = 4'd3;
    for (int r = 0; r < 8; r++) cfg.nr.roots[r] = 10'(60 + r);
    cfg.nr.window = 18'h0_0456;
    fork
      expect_overruns_at_beat(0, 5);
      subframe_beat(1'b1);
    join
    check(refusals[1] == 1 && arms[1] == 1 && arms[0] == 1, "NR refused and LTE armed at the same beat");
    check(nr_occasions == 16'd1, "no NR occasion from the refused slot");

    // Refuse three slots during the capture of occasion 1, past the header's saturation
    cfg.nr.occasions = 3'd7;
    while (beat_of_slot[1] < 610) beat(1'b0, 1'b0);
    check(capturing[1] && starts[1] == 2, "occasion 1 of the running slot captured");
    repeat (3) begin
      requested[1] = 1'b1;
      fork
        expect_overruns_at_beat(0, 7);
        beat(1'b0, 1'b1);
      join
      beats(4);
    end
    check(capturing[1] && refusals[1] == 4 && arms[1] == 1, "three more NR arms refused");
    while (beat_of_slot[1] < 1210) beat(1'b0, 1'b0);
    wait_idle(300000);
    check(align_beats[1].size() == 3 && align_beats[1][0] == 2 && align_beats[1][1] == 602 && align_beats[1][2] == 1202,
          "NR aligns of the running slot keep their timing");
    check(header_overruns[1].size() == 3 && header_overruns[1][0] == 5 && header_overruns[1][1] == 15 && header_overruns[1][2] == 0,
          "NR headers carry 5, 15 saturated and 0");
    check(nr_overruns == 16'd26 && nr_occasions == 16'd3, "NR status counters");
    check(lte_overruns == 16'd0 && lte_occasions == 16'd1 && header_overruns[0].size() == 1 && header_overruns[0][0] == 0,
          "LTE unaffected");
    capture_cycles = '{200, 150};
    end_test("refused_nr_arm");

    if (errors > 0 && failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(600_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
