--- a/tests/unit/control/scheduler_tb.sv
+++ b/tests/unit/control/scheduler_tb.sv
@@ -217,8 +217,30 @@
   // Configuration snapshot at arm, as the specification asks
   int  arm_roots [2];
   logic [9:0] arm_list [2][16];
+  logic [9:0] arm_frame [2];
+  logic [3:0] arm_subframe [2];
+  logic [3:0] arm_repetitions;
+  logic [9:0] job_frame [2];
+  logic [3:0] job_subframe [2];
   int  slot_occasion;
 
+  // Arm requests of the next marked beat, set by the stimulus. A request is
+  // refused while the technology's capture runs.
+  bit  requested [2];
+  bit  capturing [2];
+  int  requests [2];
+  int  refusals [2];
+  int  header_overruns [2][$];
+
+  function automatic int saturate(input int count);
+    return count > 15 ? 15 : count;
+  endfunction
+
+  function automatic string tech_name(input int t);
+    if (t == 0) return "LTE";
+    return "NR";
+  endfunction
+
   function automatic int root_count(input int t, input logic [4:0] count);
     if (t == 0) return ((int'(count) + 15) % 16) + 1;
     return ((int'(count[2:0]) + 7) % 8) + 1;
@@ -229,6 +251,7 @@
       for (int t = 0; t < 2; t++) begin
         held[t] = 1'b0;
         captured[t] = 1'b0;
+        capturing[t] = 1'b0;
         job_ready[t] = 1'b0;
         overruns_since[t] = 0;
       end
@@ -238,11 +261,29 @@
     end else begin
       // Arms and copies
       for (int t = 0; t < 2; t++) begin
+        if (beat_valid && (beat_subframe || beat_slot)) begin
+          check(arm[t] == (requested[t] && !capturing[t]),
+                $sformatf("%s arm %0d, requested %0d with the capture running %0d", tech_name(t), arm[t], requested[t], capturing[t]));
+          if (requested[t]) requests[t]++;
+          if (requested[t] && capturing[t]) begin
+            automatic int occasions = t == 0 ? 1 : int'(cfg.nr.occasions);
+            refusals[t]++;
+            overrun_events[t] += occasions;
+            overruns_since[t] = saturate(overruns_since[t] + occasions);
+          end
+        end else begin
+          check(!arm[t], "arm only with a marked beat");
+        end
         if (arm[t]) begin
           arms[t]++;
           arm_roots[t] = root_count(t, t == 0 ? cfg.lte.root_count : cfg.nr.root_count);
           for (int r = 0; r < 16; r++) arm_list[t][r] = t == 0 ? cfg.lte.roots[r] : cfg.nr.roots[r];
-          if (t == 1) slot_occasion = 0;
+          arm_frame[t] = expected_frame[t];
+          arm_subframe[t] = expected_subframe[t];
+          if (t == 1) begin
+            arm_repetitions = cfg.nr.repetitions;
+            slot_occasion = 0;
+          end
         end
         if (align[t]) begin
           aligns[t]++;
@@ -256,6 +297,10 @@
         if (capture_start[t]) begin
           starts[t]++;
           held[t] = 1'b1;
+          capturing[t] = 1'b1;
+          job_frame[t] = arm_frame[t];
+          job_subframe[t] = arm_subframe[t];
+          if (t == 1) check(capture_repetitions == arm_repetitions, "capture repetitions from the copy taken at arm");
           job_root[t] = 0;
           job_stream[t] = 0;
           job_forward[t] = 1'b1;
@@ -268,10 +313,12 @@
         if (t == 1 && align[1]) slot_occasion++;
         if (capture_done[t]) begin
           captured[t] = 1'b1;
+          capturing[t] = 1'b0;
           job_ready[t] = 1'b1;
           job_ready_cycle[t] = cycle;
         end
       end
+      if (beat_valid && (beat_subframe || beat_slot)) requested = '{1'b0, 1'b0};
 
       // Root set-up
       if (root_load && root_accept) begin
@@ -293,8 +340,9 @@
         check(root_info.header.root == job_list[t][job_root[t]], "header root");
         check(root_info.header.overruns == 4'(overruns_since[t]), $sformatf("header overruns %0d, expected %0d", root_info.header.overruns, overruns_since[t]));
         check(root_info.header.occasion == 3'(job_occasion[t]), "header occasion");
-        check(root_info.header.frame == expected_frame[t] && root_info.header.subframe == expected_subframe[t],
-              $sformatf("header number %0d.%0d, expected %0d.%0d", root_info.header.frame, root_info.header.subframe, expected_frame[t], expected_subframe[t]));
+        check(root_info.header.frame == job_frame[t] && root_info.header.subframe == job_subframe[t],
+              $sformatf("header number %0d.%0d, expected %0d.%0d", root_info.header.frame, root_info.header.subframe, job_frame[t], job_subframe[t]));
+        header_overruns[t].push_back(root_info.header.overruns);
         check(root_info.size == root_info.header.tech, "root info size");
         overruns_since[t] = 0;
         job_informed[t] = 1'b1;
@@ -413,7 +461,10 @@
       arms[t] = 0;
       starts[t] = 0;
       overrun_events[t] = 0;
+      requests[t] = 0;
+      refusals[t] = 0;
       align_beats[t].delete();
+      header_overruns[t].delete();
     end
   endtask
 
@@ -442,6 +493,20 @@
     check(waited < limit, "jobs finish");
   endtask
 
+  // Check the overrun counters just after the next marked beat
+  task automatic expect_overruns_at_beat(input int lte_step, input int nr_step);
+    logic [15:0] lte_before;
+    logic [15:0] nr_before;
+    lte_before = lte_overruns;
+    nr_before = nr_overruns;
+    @(posedge clk iff beat_valid && (beat_subframe || beat_slot));
+    #1;
+    check(lte_overruns == lte_before + 16'(lte_step),
+          $sformatf("LTE_OVERRUNS stepped by %0d, expected %0d", lte_overruns - lte_before, lte_step));
+    check(nr_overruns == nr_before + 16'(nr_step),
+          $sformatf("NR_OVERRUNS stepped by %0d, expected %0d", nr_overruns - nr_before, nr_step));
+  endtask
+
   // Default configuration
   task automatic base_config();
     cfg = '0;
@@ -470,28 +535,21 @@
   // Subframe number that the TB expects from a load
   logic [9:0] model_frame;
   logic [3:0] model_subframe;
-  bit expected_arm;
   int lte_start_copy;
 
   task automatic subframe_beat(input bit with_slot);
-    // Predict this subframe's LTE arm before the beat
-    expected_arm = cfg.lte.enable && cfg.lte.subframes[model_subframe] && !(cfg.lte.even_frames && model_frame[0]);
-    if (expected_arm) begin
+    // Predict this subframe's arm requests before the beat
+    requested[0] = cfg.lte.enable && cfg.lte.subframes[model_subframe] && !(cfg.lte.even_frames && model_frame[0]);
+    requested[1] = with_slot && cfg.nr.enable && cfg.nr.subframes[model_subframe];
+    if (requested[0]) begin
       expected_frame[0] = model_frame;
       expected_subframe[0] = model_subframe;
     end
-    if (with_slot && cfg.nr.enable && cfg.nr.subframes[model_subframe]) begin
+    if (requested[1]) begin
       expected_frame[1] = model_frame;
       expected_subframe[1] = model_subframe;
     end
-    fork
-      begin
-        @(posedge clk iff beat_valid);
-        check(arm[0] == expected_arm, $sformatf("LTE arm in %0d.%0d", model_frame, model_subframe));
-        check(arm[1] == (with_slot && cfg.nr.enable && cfg.nr.subframes[model_subframe]), $sformatf("NR arm in %0d.%0d", model_frame, model_subframe));
-      end
-      beat(1'b1, with_slot);
-    join
+    beat(1'b1, with_slot);
     if (model_subframe == 9) begin
       model_subframe = 0;
       model_frame = model_frame + 1;
@@ -533,13 +591,8 @@
     // Slot beats between subframe beats take the last subframe's number
     expected_frame[1] = model_subframe == 0 ? model_frame - 1 : model_frame;
     expected_subframe[1] = model_subframe == 0 ? 4'd9 : model_subframe - 1;
-    fork
-      begin
-        @(posedge clk iff beat_valid);
-        check(arm[1] == cfg.nr.subframes[expected_subframe[1]], "NR arm on a slot beat alone");
-      end
-      beat(1'b0, 1'b1);
-    join
+    requested[1] = cfg.nr.subframes[expected_subframe[1]];
+    beat(1'b0, 1'b1);
     beats(30);
     end_test("frame_numbering_and_arms");
 
@@ -549,9 +602,12 @@
     check(align_beats[1].size() == 3 * arms[1], "three NR aligns per arm");
     foreach (align_beats[1][i]) check(align_beats[1][i] == 2 + 7 * (i % 3), $sformatf("NR align %0d at beat %0d", i, align_beats[1][i]));
     check(starts[0] == 1 && starts[1] == 1, "one capture per technology while the memory is held");
+    check(arms[0] == 1 && arms[1] == 1, "one arm per technology while its capture runs");
+    check(refusals[0] == 1 && refusals[1] == 13, $sformatf("refused arms %0d and %0d, expected 1 and 13", refusals[0], refusals[1]));
     check(lte_occasions == 16'(starts[0]) && nr_occasions == 16'(starts[1]), "occasion counters");
     check(lte_overruns == 16'(overrun_events[0]) && nr_overruns == 16'(overrun_events[1]), "overrun counters");
-    check(lte_overruns == 16'(aligns[0] - 1) && nr_overruns == 16'(aligns[1] - 1), "every later occasion overruns");
+    check(lte_overruns == 16'(aligns[0] - 1 + refusals[0]) && nr_overruns == 16'(aligns[1] - 1 + 3 * refusals[1]),
+          "every later occasion and every occasion of a refused arm overruns");
     end_test("align_beats_and_overruns");
 
     begin_test("reset_releases_memories");
@@ -588,6 +644,7 @@
     while (!(job_root[0] == 1 && job_stream[0] >= 2)) @(negedge clk);
     expected_frame[1] = model_subframe == 0 ? model_frame - 1 : model_frame;
     expected_subframe[1] = model_subframe == 0 ? 4'd9 : model_subframe - 1;
+    requested[1] = 1'b1;
     fork
       begin
         @(posedge clk iff beat_valid);
@@ -703,6 +760,123 @@
     prepare_cycles = 40;
     end_test("slow_root_preparation");
 
+    // An LTE capture that runs into the next armed subframe refuses the arm
+    // there, and NR still arms at that beat
+    begin_test("refused_lte_arm");
+    do_reset();
+    base_config();
+    cfg.lte.subframes = 10'h3FF;
+    cfg.lte.even_frames = 1'b0;
+    cfg.lte.start = 16'd5;
+    cfg.lte.root_count = 5'd2;
+    cfg.nr.subframes = 10'h3FF;
+    cfg.nr.occasions = 3'd1;
+    cfg.nr.root_count = 5'd1;
+    capture_cycles[0] = 1500;
+    capture_cycles[1] = 20;
+    load_frame(10'd300, 4'd4);
+    model_frame = 10'd300;
+    model_subframe = 4'd4;
+    subframe_beat(1'b0);
+    beats(30);
+    check(capturing[0] && starts[0] == 1, "LTE capture runs at the next subframe");
+
+    // Change the live settings that a copy at the refused beat would take
+    cfg.lte.start = 16'd0;
+    cfg.lte.root_count = 5'd1;
+    cfg.lte.roots[0] = 10'd555;
+    cfg.lte.window = 18'h0_0777;
+    fork
+      expect_overruns_at_beat(1, 0);
+      subframe_beat(1'b1);
+    join
+    check(refusals[0] == 1 && arms[0] == 1 && arms[1] == 1, "LTE refused and NR armed at the same beat");
+    check(lte_occasions == 16'd1 && aligns[0] == 1, "no LTE occasion from the refused subframe");
+    check(dut.lte_copy.frame == 10'd300 && dut.lte_copy.subframe == 4'd4 && dut.lte_copy.start == 16'd5
+          && dut.lte_copy.root_count == 5'd2 && dut.lte_copy.roots[0] == 10'd100 && dut.lte_copy.window == 18'h1_2345,
+          "LTE copy kept from the running subframe");
+    beats(40);
+    check(!capturing[0] && aligns[0] == 1, "running capture ends with no further LTE align");
+
+    // Arm again once the capture has ended, with the store still held
+    while (header_overruns[0].size() == 0) @(negedge clk);
+    fork
+      expect_overruns_at_beat(1, 0);
+      subframe_beat(1'b0);
+    join
+    check(arms[0] == 2 && refusals[0] == 1, "LTE arm taken after the capture ended");
+    beats(4);
+    wait_idle(300000);
+    check(header_overruns[0].size() == 2 && header_overruns[0][0] == 1 && header_overruns[0][1] == 1,
+          "LTE headers carry the refused and the missed occasion");
+    check(header_overruns[1].size() == 1 && header_overruns[1][0] == 0, "NR header carries no overrun");
+    check(lte_overruns == 16'd2 && nr_overruns == 16'd0 && lte_occasions == 16'd1 && nr_occasions == 16'd1,
+          "status counters");
+    check(align_beats[0].size() == 2 && align_beats[0][0] == 5 && align_beats[0][1] == 0, "LTE align beats");
+    capture_cycles = '{200, 150};
+    end_test("refused_lte_arm");
+
+    // Slot beats during an NR capture are refused and count every occasion of
+    // the refused slot, while the running slot keeps its own timing and copy
+    begin_test("refused_nr_arm");
+    do_reset();
+    base_config();
+    cfg.lte.subframes = 10'b00_0010_0000;
+    cfg.lte.even_frames = 1'b0;
+    cfg.lte.root_count = 5'd1;
+    cfg.nr.subframes = 10'h3FF;
+    cfg.nr.occasions = 3'd3;
+    cfg.nr.start = 16'd2;
+    cfg.nr.period = 16'd600;
+    cfg.nr.repetitions = 4'd2;
+    cfg.nr.root_count = 5'd1;
+    capture_cycles[1] = 1000;
+    load_frame(10'd511, 4'd4);
+    model_frame = 10'd511;
+    model_subframe = 4'd4;
+    subframe_beat(1'b1);
+    beats(9);
+    check(capturing[1] && starts[1] == 1, "NR capture runs at the next slot");
+
+    // Change the live settings that a copy at a refused beat would take
+    cfg.nr.occasions = 3'd5;
+    cfg.nr.start = 16'd1;
+    cfg.nr.period = 16'd13;
+    cfg.nr.repetitions = 4'd3;
+    for (int r = 0; r < 8; r++) cfg.nr.roots[r] = 10'(60 + r);
+    cfg.nr.window = 18'h0_0456;
+    fork
+      expect_overruns_at_beat(0, 5);
+      subframe_beat(1'b1);
+    join
+    check(refusals[1] == 1 && arms[1] == 1 && arms[0] == 1, "NR refused and LTE armed at the same beat");
+    check(nr_occasions == 16'd1, "no NR occasion from the refused slot");
+
+    // Refuse three slots during the capture of occasion 1, past the header's saturation
+    cfg.nr.occasions = 3'd7;
+    while (beat_of_slot[1] < 610) beat(1'b0, 1'b0);
+    check(capturing[1] && starts[1] == 2, "occasion 1 of the running slot captured");
+    repeat (3) begin
+      requested[1] = 1'b1;
+      fork
+        expect_overruns_at_beat(0, 7);
+        beat(1'b0, 1'b1);
+      join
+      beats(4);
+    end
+    check(capturing[1] && refusals[1] == 4 && arms[1] == 1, "three more NR arms refused");
+    while (beat_of_slot[1] < 1210) beat(1'b0, 1'b0);
+    wait_idle(300000);
+    check(align_beats[1].size() == 3 && align_beats[1][0] == 2 && align_beats[1][1] == 602 && align_beats[1][2] == 1202,
+          "NR aligns of the running slot keep their timing");
+    check(header_overruns[1].size() == 3 && header_overruns[1][0] == 5 && header_overruns[1][1] == 15 && header_overruns[1][2] == 0,
+          "NR headers carry 5, 15 saturated and 0");
+    check(nr_overruns == 16'd26 && nr_occasions == 16'd3, "NR status counters");
+    check(lte_overruns == 16'd0 && lte_occasions == 16'd1 && header_overruns[0].size() == 1 && header_overruns[0][0] == 0,
+          "LTE unaffected");
+    capture_cycles = '{200, 150};
+    end_test("refused_nr_arm");
+
     if (errors > 0 && failed == 0) failed = 1;
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
