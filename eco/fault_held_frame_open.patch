deliberate test bug: the patched top drives every lane's cfg_enable from CTRL.ENABLE alone, as release 2.0 does.
--- a/build/held_frame/src/rtl/top/hist_top.sv
+++ b/build/held_frame/src/rtl/top/hist_top.sv
@@ -212,7 +212,7 @@
     .rebase_cycles     (seq_rebase_cycles)
   );
 
-  assign lane_enable = cfg_enable && !seq_input_hold;
+  assign lane_enable = cfg_enable;
 
   // LANE START PULSES
   // Each lane's rebase and readout pulses are decoded beside it, so the 2.5 mm to the far lane lies before a
