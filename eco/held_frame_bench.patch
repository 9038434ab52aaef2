diff --git a/tb/hist_top_tb.sv b/tb/hist_top_tb.sv
index 1ac731b..56c5cee 100644
--- a/tb/hist_top_tb.sv
+++ b/tb/hist_top_tb.sv
@@ -53,7 +53,7 @@ module hist_top_tb;
   // within the 1,280 cycles that the specification gives at half load.
   localparam int REBASE_LIMIT = 1280;
 
-  typedef enum int {QUIET, PEAK, SPRINKLE, LEAVE, FAR, ONE_ZONE, WALK, SCRIPT} profile_t;
+  typedef enum int {QUIET, PEAK, SPRINKLE, LEAVE, FAR, ONE_ZONE, WALK, SCRIPT, FIRST_ZONES} profile_t;
 
   // CLOCKS
   real  clk_period;
@@ -165,9 +165,15 @@ module hist_top_tb;
   bit          stream_pending[4];
   longint      sync_at;
   bit          sync_at_frame;         // the scheduled pulse is a frame end
+  int          ready_sync_delay;      // frame end this many edges after every ts_ready is high, 0 for none
+  longint      ready_sync_after;
+  longint      ready_risen_edge;
 
   bit          accept_enabled;
   longint      blocked_since;
+  bit          held_watch;
+  longint      held_accepts[4][$];    // accepting edges while watched
+  longint      last_zone_reads[4][$]; // edges of the bin reads of word 3 of zone 127 while watched
   bit          tracking;
   realtime     accepted_at[4][$];
   longint      accepted_cycle[4][$];
@@ -184,6 +190,11 @@ module hist_top_tb;
   bit          late_accept_reported;
   bit          readout_running;
   bit          frame_held;
+  longint      held_edge;             // edge that sampled the held frame end
+  bit          held_readout;          // the running readout is that of a held frame end
+  bit          held_accept_reported;
+  int          after_held_zone[4][$]; // accepted after a held frame end, for the frame after it
+  int          after_held_bin[4][$];
   bit          bist_running;
   bit          init_running;
   longint      frame_edge;
@@ -434,6 +445,7 @@ module hist_top_tb;
     finish_pending = rebase_open;
     rebase_stopped = stopping;
     readout_timed = !stopping && !frame_held;
+    held_readout = frame_held;
     late_accept_reported = 0;
     packet_index = 0;
     word_count = 0;
@@ -462,6 +474,10 @@ module hist_top_tb;
     end else if (readout_running) begin
       if (sync_frame) begin
         expected_overrun_frame++;
+        if (!frame_held) begin
+          held_edge = cycle;
+          held_accept_reported = 0;
+        end
         frame_held = 1;
       end else begin
         expected_overrun_subframe++;
@@ -554,6 +570,10 @@ module hist_top_tb;
         zone = focus_zone[lane];
         bin = (focus_bin[lane] >= 0) ? focus_bin[lane] : far_bin();
       end
+      FIRST_ZONES: begin
+        zone = pick(3);
+        bin = init_origin + 2 + pick(3);
+      end
       WALK: begin
         zone = focus_zone[lane];
         bin = FAR_BIN;
@@ -659,15 +679,28 @@ module hist_top_tb;
         accepted_at[lane].push_back($realtime);
         accepted_cycle[lane].push_back(cycle);
       end
+      if (held_watch)
+        held_accepts[lane].push_back(cycle);
+      // A held frame end closes every lane from the second edge after its sample. An accept from
+      // there to the last word of the running readout is reported once and counted in the frame
+      // after the held one, so that it does not spoil every packet behind it.
+      if (frame_held && cycle >= held_edge + 2) begin
+        if (!held_accept_reported)
+          fail($sformatf("lane %0d accepted a timestamp %0d cycles after the held frame end was sampled (cycle %0d), before its readout",
+                         lane, cycle - held_edge, held_edge));
+        held_accept_reported = 1;
+        after_held_zone[lane].push_back(zone);
+        after_held_bin[lane].push_back(bin);
+
       // An accept at the second edge after the frame end is reported once and then counted in
       // the frame that ends, so that it does not spoil every packet behind it.
-      if (readout_running && cycle == frame_edge + 2 && !lane_done[lane]) begin
+      end else if (readout_running && cycle == frame_edge + 2 && !lane_done[lane] && !held_readout) begin
         if (!late_accept_reported)
           fail($sformatf("lane %0d accepted a timestamp at the second edge after the frame-end pulse was sampled (cycle %0d)",
                          lane, frame_edge));
         late_accept_reported = 1;
         model.apply(lane, zone, bin);
-      end else if (readout_running && cycle > frame_edge + 2 && !lane_done[lane]) begin
+      end else if (readout_running && !lane_done[lane] && (cycle > frame_edge + 2 || (held_readout && cycle > frame_edge))) begin
         if (packet_index < 4 * 64 + lane)
           fail($sformatf("lane %0d accepted a timestamp %0d cycles after the frame end, before its readout reached zone 64",
                          lane, cycle - frame_edge));
@@ -850,6 +883,8 @@ module hist_top_tb;
       lane = entry.macro_index;
       zone = entry.address / 4;
       word = entry.address % 4;
+      if (held_watch && entry.address == 511)
+        last_zone_reads[lane].push_back(cycle - longint'(($realtime - entry.captured) / clk_period));
       if (!rebase_open || readout_running || word == 1)
         continue;
       state_address = -1;
@@ -969,6 +1004,12 @@ module hist_top_tb;
     if (frame_held) begin
       begin_readout(0, subframe_index + 1);
       frame_held = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        deferred_zone[lane] = after_held_zone[lane];
+        deferred_bin[lane] = after_held_bin[lane];
+        after_held_zone[lane].delete();
+        after_held_bin[lane].delete();
+      end
     end
   endfunction
 
@@ -1013,6 +1054,12 @@ module hist_top_tb;
       reset_clocked = 1;
     drive_lanes();
     drive_ready();
+    if (ready_sync_delay > 0 && cycle > ready_sync_after && ts_ready === 4'hf) begin
+      ready_risen_edge = cycle;
+      sync_at = cycle + ready_sync_delay;
+      sync_at_frame = 1;
+      ready_sync_delay = 0;
+    end
     if (sync_at > 0) begin
       sync_subframe <= (cycle + 1 == sync_at);
       sync_frame <= sync_at_frame && (cycle + 1 == sync_at);
@@ -1042,9 +1089,12 @@ module hist_top_tb;
     frames_done = 0;
     word_count = 0;
     packet_index = 0;
+    held_readout = 0;
     for (int lane = 0; lane < 4; lane++) begin
       deferred_zone[lane].delete();
       deferred_bin[lane].delete();
+      after_held_zone[lane].delete();
+      after_held_bin[lane].delete();
     end
   endtask
 
@@ -2563,6 +2613,165 @@ module hist_top_tb;
     $display("%0d commands against sync pulses, %0d waits of 50 pclk cycles for a pclk edge clear of clk", collision_index, phase_waits);
   endtask
 
+  // HELD FRAME ENDS
+  // Every lane is offered a timestamp in every cycle, to zones 0 to 2 on window offsets 2 to 4,
+  // so no window moves and word 3 of each packet is the zone's count. A frame end F1 starts
+  // readout R1 from idle, and a second one F2 is held behind it, either while R1 runs or one to
+  // three edges after the last lane's ts_ready has risen at the end of R1. A third frame end F3
+  // then reads out the frame after F2.
+  localparam int HELD_ORIGIN = 1000;
+  localparam int HELD_OFFSETS[3] = '{600, 1100, 1600};
+
+  function automatic int zone_counts(int lane);
+    int total;
+    total = 0;
+    for (int zone = 0; zone < 3; zone++)
+      total += int'(packet_last[lane][zone][3][17:0]);
+    return total;
+  endfunction
+
+  // A lane must not accept from the second edge after F1 until R1 has read word 3 of its zone 127,
+  // nor from the second edge after F2 until R2 has, and must then open as many edges after that
+  // read as it does in R3, which starts from idle. R2 holds what was accepted up to the edge
+  // after F2, and R3 what came after.
+  task automatic check_held_case(input string what, input longint first_edge, input longint held_sample,
+                                 input longint last_edge, input int held_totals[4]);
+    int opened[4];
+    for (int lane = 0; lane < 4; lane++) begin
+      longint read[3];
+      longint first_late;
+      longint reopened[2];
+      int     late;
+      int     in_held;
+      int     in_next;
+      opened[lane] = -1;
+      if (last_zone_reads[lane].size() != 3) begin
+        fail($sformatf("%s: lane %0d read word 3 of zone 127 %0d times in three readouts", what, lane,
+                       last_zone_reads[lane].size()));
+        continue;
+      end
+      foreach (read[i])
+        read[i] = last_zone_reads[lane][i];
+      first_late = 0;
+      reopened = '{0, 0};
+      late = 0;
+      in_held = 0;
+      in_next = 0;
+      foreach (held_accepts[lane][i]) begin
+        longint accepted;
+        accepted = held_accepts[lane][i];
+        if (accepted < first_edge + 2)
+          continue;
+        if (accepted <= read[0] || (accepted >= held_sample + 2 && accepted <= read[1])) begin
+          if (late == 0)
+            first_late = accepted;
+          late++;
+        end
+        if (accepted <= held_sample + 1)
+          in_held++;
+        else if (accepted <= last_edge + 1)
+          in_next++;
+        if (accepted > read[1] && reopened[0] == 0)
+          reopened[0] = accepted;
+        if (accepted > read[2] && reopened[1] == 0)
+          reopened[1] = accepted;
+      end
+
+      if (late > 0)
+        fail($sformatf("%s: lane %0d accepted %0d timestamps while closed, the first at cycle %0d (F1 at %0d, F2 at %0d, R2 read zone 127 at %0d)",
+                       what, lane, late, first_late, first_edge, held_sample, read[1]));
+      if (reopened[0] == 0 || reopened[1] == 0 || reopened[0] - read[1] != reopened[1] - read[2])
+        fail($sformatf("%s: lane %0d accepted again at cycle %0d after R2's read of zone 127 at %0d, and at %0d after R3's at %0d",
+                       what, lane, reopened[0], read[1], reopened[1], read[2]));
+      else
+        opened[lane] = int'(reopened[0] - read[1]);
+      if (held_totals[lane] != in_held)
+        fail($sformatf("%s: lane %0d: R2 counts %0d timestamps in zones 0 to 2, %0d were accepted from F1 to the edge after F2",
+                       what, lane, held_totals[lane], in_held));
+      if (zone_counts(lane) != in_next)
+        fail($sformatf("%s: lane %0d: R3 counts %0d timestamps in zones 0 to 2, %0d were accepted after F2 up to the edge after F3",
+                       what, lane, zone_counts(lane), in_next));
+    end
+    $display("%s: R2 counts %0d, %0d, %0d and %0d timestamps, the lanes open %0d, %0d, %0d and %0d edges after R2's last bin read",
+             what, held_totals[0], held_totals[1], held_totals[2], held_totals[3], opened[0], opened[1], opened[2], opened[3]);
+  endtask
+
+  task automatic held_case(input bit after_ready, input int delay);
+    longint first_edge;
+    longint held_sample;
+    longint last_edge;
+    int     held_totals[4];
+    string  what;
+    if (after_ready)
+      what = $sformatf("F2 %0d edges after every ts_ready rose at the end of R1", delay);
+    else
+      what = $sformatf("F2 %0d cycles after F1", delay);
+    for (int lane = 0; lane < 4; lane++) begin
+      held_accepts[lane].delete();
+      last_zone_reads[lane].delete();
+    end
+    held_watch = 1;
+
+    // F1 from idle
+    first_edge = cycle + 4;
+    sync_at_frame = 1;
+    sync_at = first_edge;
+    while (cycle < first_edge + 4)
+      @(posedge clk);
+    if (!readout_running || frame_edge != first_edge)
+      fail($sformatf("%s: F1 at cycle %0d did not start a readout", what, first_edge));
+
+    // F2, held behind R1
+    if (after_ready) begin
+      ready_sync_after = first_edge + 2;
+      ready_sync_delay = delay;
+      while (ready_sync_delay > 0 && readout_running)
+        @(posedge clk);
+      if (ready_sync_delay > 0) begin
+        fail($sformatf("%s: not every ts_ready rose before the last word of R1", what));
+        ready_sync_delay = 0;
+      end
+      held_sample = ready_risen_edge + delay;
+    end else begin
+      held_sample = first_edge + delay;
+      sync_at_frame = 1;
+      sync_at = held_sample;
+    end
+    while (cycle < held_sample + 2)
+      @(posedge clk);
+    if (!frame_held || held_edge != held_sample)
+      fail($sformatf("%s: the frame end sampled at cycle %0d was not held", what, held_sample));
+    if (!after_ready)
+      expect_reg(STATUS, 32'h0c, 32'h0c);
+    wait_readout(8000);
+    for (int lane = 0; lane < 4; lane++)
+      held_totals[lane] = zone_counts(lane);
+
+    // F3 and the frame after F2
+    wait_cycles(200);
+    last_edge = cycle + 4;
+    sync_at_frame = 1;
+    sync_at = last_edge;
+    while (cycle < last_edge + 4)
+      @(posedge clk);
+    wait_readout(4000);
+    held_watch = 0;
+    check_held_case(what, first_edge, held_sample, last_edge, held_totals);
+    check_overruns();
+  endtask
+
+  task automatic run_held();
+    configure(4095, HELD_ORIGIN, 11, 4);
+    profile = FIRST_ZONES;
+    set_load(1);
+    wait_cycles(300);
+    foreach (HELD_OFFSETS[i])
+      held_case(0, HELD_OFFSETS[i]);
+    for (int delay = 1; delay <= 3; delay++)
+      held_case(1, delay);
+    expect_reg(FRAME_COUNT, frames_done);
+  endtask
+
   // RESETS
   task automatic reset_case(input int kind, input bit write, input int offset, input int length);
     logic [31:0] data;
@@ -2879,6 +3088,8 @@ module hist_top_tb;
     focus_bin = '{-1, -1, -1, -1};
     sync_at = 0;
     sync_at_frame = 0;
+    ready_sync_delay = 0;
+    held_watch = 0;
     stall_from = 0;
     stall_until = 0;
     ready_percent = 100;
@@ -2917,7 +3128,12 @@ module hist_top_tb;
       "limits":   run_limits();
       "origins":  run_origins();
       "frames":   run_frames();
-      "collisions": run_collisions();
+      "held":     run_held();
+      // The zone loads run ahead of the collisions, since the sign-off takes twelve runs at most.
+      "collisions": begin
+        run_origins();
+        run_collisions();
+      end
       default:    fail($sformatf("unknown test %s", test));
     endcase
     wait_cycles(40);
