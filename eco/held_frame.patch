diff --git a/rtl/top/hist_top.sv b/rtl/top/hist_top.sv
index e6d1806..2163518 100644
--- a/rtl/top/hist_top.sv
+++ b/rtl/top/hist_top.sv
@@ -104,6 +104,8 @@ module hist_top (
   logic        seq_rebase_busy;
   logic        seq_readout_busy;
   logic        seq_frame_held;
+  logic        seq_input_hold;
+  logic        lane_enable;
   logic [15:0] seq_overrun_subframe;
   logic [15:0] seq_overrun_frame;
   logic [15:0] seq_frame_count;
@@ -203,12 +205,15 @@ module hist_top (
     .rebase_busy       (seq_rebase_busy),
     .readout_busy      (seq_readout_busy),
     .frame_held        (seq_frame_held),
+    .input_hold        (seq_input_hold),
     .overrun_subframe  (seq_overrun_subframe),
     .overrun_frame     (seq_overrun_frame),
     .frame_count       (seq_frame_count),
     .rebase_cycles     (seq_rebase_cycles)
   );
 
+  assign lane_enable = cfg_enable && !seq_input_hold;
+
   // LANE START PULSES
   // Each lane's rebase and readout pulses are decoded beside it, so the 2.5 mm to the far lane lies before a
   // register and not on the path into the lane.
@@ -339,7 +344,7 @@ module hist_top (
     .ts_zone           (ts0_zone),
     .ts_code           (ts0_code),
     .ts_ready          (ts0_ready),
-    .cfg_enable        (cfg_enable),
+    .cfg_enable        (lane_enable),
     .cfg_scale         (cfg_scale),
     .cfg_init_origin   (cfg_init_origin),
     .cfg_ambient_shift (cfg_ambient_shift),
@@ -385,7 +390,7 @@ module hist_top (
     .ts_zone           (ts1_zone),
     .ts_code           (ts1_code),
     .ts_ready          (ts1_ready),
-    .cfg_enable        (cfg_enable),
+    .cfg_enable        (lane_enable),
     .cfg_scale         (cfg_scale),
     .cfg_init_origin   (cfg_init_origin),
     .cfg_ambient_shift (cfg_ambient_shift),
@@ -431,7 +436,7 @@ module hist_top (
     .ts_zone           (ts2_zone),
     .ts_code           (ts2_code),
     .ts_ready          (ts2_ready),
-    .cfg_enable        (cfg_enable),
+    .cfg_enable        (lane_enable),
     .cfg_scale         (cfg_scale),
     .cfg_init_origin   (cfg_init_origin),
     .cfg_ambient_shift (cfg_ambient_shift),
@@ -477,7 +482,7 @@ module hist_top (
     .ts_zone           (ts3_zone),
     .ts_code           (ts3_code),
     .ts_ready          (ts3_ready),
-    .cfg_enable        (cfg_enable),
+    .cfg_enable        (lane_enable),
     .cfg_scale         (cfg_scale),
     .cfg_init_origin   (cfg_init_origin),
     .cfg_ambient_shift (cfg_ambient_shift),
diff --git a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
index 919c1e6..1450946 100644
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -34,6 +34,7 @@ module sequencer (
   output logic        rebase_busy,
   output logic        readout_busy,
   output logic        frame_held,
+  output logic        input_hold,       // closes the lanes' inputs from a held frame end to its readout
   output logic [15:0] overrun_subframe,
   output logic [15:0] overrun_frame,
   output logic [15:0] frame_count,
@@ -244,6 +245,10 @@ module sequencer (
   assign rebase_busy  = (state == REBASE);
   assign readout_busy = (state == READOUT);
 
+  // A frame end sampled during a readout is held, and the lanes hear of it only when its readout starts.
+  // Their inputs are closed from the edge after the sample, as for a frame end that starts a readout.
+  assign input_hold = held_next && readout_busy;
+
   // OVERRUN COUNTERS
   assign count_subframe = boundary && (state != IDLE);
   assign count_frame    = frame_end && ((state == READOUT) || (state == BIST) || (state == INIT));
