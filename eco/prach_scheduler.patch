--- a/rtl/prach_scheduler.sv
+++ b/rtl/prach_scheduler.sv
@@ -119,6 +119,9 @@
   logic [15:0] nr_mask;
 
   // Occasion timing
+  logic           lte_arm_request;
+  logic           nr_arm_request;
+  logic [1:0]     refused;
   logic           lte_arm;
   logic           nr_arm;
   logic           lte_hit_armed;
@@ -133,7 +136,10 @@
   logic [2:0]     nr_count;
   lte_copy_t      lte_copy;
   nr_copy_t       nr_copy;
+  logic [1:0]     missed;
+  logic [2:0]     refused_occasions [2];
   logic [1:0]     overrun;
+  logic [3:0]     overrun_count [2];
   logic [1:0]     take_job;
   logic [2:0]     nr_capture_occasion;
 
@@ -244,9 +250,17 @@
   assign slot_subframe = sub_beat ? upcoming_subframe : current_subframe;
   assign slot_valid = sub_beat ? opened_valid : timing_valid;
 
-  assign lte_arm = sub_beat && opened_valid && cfg.lte.enable && lte_mask[upcoming_subframe]
-                && !(cfg.lte.even_frames && upcoming_frame[0]);
-  assign nr_arm = slot_beat && slot_valid && cfg.nr.enable && nr_mask[slot_subframe];
+  assign lte_arm_request = sub_beat && opened_valid && cfg.lte.enable && lte_mask[upcoming_subframe]
+                        && !(cfg.lte.even_frames && upcoming_frame[0]);
+  assign nr_arm_request = slot_beat && slot_valid && cfg.nr.enable && nr_mask[slot_subframe];
+
+  // Refuse an arm while the technology's capture still runs. Taking it would
+  // restart the front end under the running occasion, so that occasion
+  // completes on its own samples and the refused one counts as overruns.
+  assign refused[LTE] = lte_arm_request && job_state[LTE] == JOB_CAPTURE;
+  assign refused[NR] = nr_arm_request && job_state[NR] == JOB_CAPTURE;
+  assign lte_arm = lte_arm_request && !refused[LTE];
+  assign nr_arm = nr_arm_request && !refused[NR];
 
   // Compare the beat index with the occasion start. The arming beat is
   // beat 0, so it compares the start of the live configuration with 0.
@@ -339,7 +353,17 @@
   // Start a capture if the memory is free, else count an overrun
   for (genvar t = 0; t < 2; t++) begin : g_capture
     assign capture_start[t] = align[t] && job_state[t] == JOB_FREE;
-    assign overrun[t] = align[t] && job_state[t] != JOB_FREE;
+    assign missed[t] = align[t] && job_state[t] != JOB_FREE;
+  end
+
+  // Count the occasions of a refused arm too: one for LTE, and every
+  // occasion of the slot for NR
+  assign refused_occasions[LTE] = 3'd1;
+  assign refused_occasions[NR] = cfg.nr.occasions;
+
+  for (genvar t = 0; t < 2; t++) begin : g_overrun
+    assign overrun_count[t] = {3'd0, missed[t]} + (refused[t] ? {1'b0, refused_occasions[t]} : 4'd0);
+    assign overrun[t] = overrun_count[t] != 4'd0;
   end
 
   assign capture_repetitions = nr_arm ? cfg.nr.repetitions : nr_copy.repetitions;
@@ -449,13 +473,17 @@
     end
 
     // Overruns since the technology's last header, saturating at 15
+    logic [4:0] pending_sum;
+
+    assign pending_sum = {1'b0, pending_overruns[t]} + {1'b0, overrun_count[t]};
+
     always_ff @(posedge clk) begin
       if (reset) begin
         pending_overruns[t] <= '0;
       end else if (info_fire && owner == 1'(t)) begin
-        pending_overruns[t] <= {3'd0, overrun[t]};
-      end else if (overrun[t] && pending_overruns[t] != 4'd15) begin
-        pending_overruns[t] <= pending_overruns[t] + 4'd1;
+        pending_overruns[t] <= overrun_count[t];
+      end else if (overrun[t]) begin
+        pending_overruns[t] <= pending_sum[4] ? 4'd15 : pending_sum[3:0];
       end
     end
   end
@@ -611,10 +639,10 @@
       reports <= '0;
     end else begin
       if (overrun[LTE]) begin
-        lte_overruns <= lte_overruns + 16'd1;
+        lte_overruns <= lte_overruns + {12'd0, overrun_count[LTE]};
       end
       if (overrun[NR]) begin
-        nr_overruns <= nr_overruns + 16'd1;
+        nr_overruns <= nr_overruns + {12'd0, overrun_count[NR]};
       end
       if (capture_start[LTE]) begin
         lte_occasions <= lte_occasions + 16'd1;
