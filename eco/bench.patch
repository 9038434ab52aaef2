diff --git a/tb/hist_model_pkg.sv b/tb/hist_model_pkg.sv
index a78dd79..01ebd68 100644
--- a/tb/hist_model_pkg.sv
+++ b/tb/hist_model_pkg.sv
@@ -385,6 +385,33 @@ package hist_model_pkg;
       check_size(lane, z, next.size());
       return kinds;
     endfunction
+
+    // BIST STATUS
+    // DONE belongs to the last run started. An accepted start and rst_n clear it with the results,
+    // and the end of the run sets it with the FAIL bits that the run found.
+    bit         bist_done;
+    logic [7:0] bist_fail;
+    logic [7:0] bist_fail_next;
+
+    function void bist_clear();
+      bist_done = 0;
+      bist_fail = '0;
+      bist_fail_next = '0;
+    endfunction
+
+    function void bist_start(logic [7:0] fail_mask);
+      bist_clear();
+      bist_fail_next = fail_mask;
+    endfunction
+
+    function void bist_end();
+      bist_done = 1;
+      bist_fail = bist_fail_next;
+    endfunction
+
+    function logic [31:0] bist_status(bit busy);
+      return {22'b0, busy, bist_done, bist_fail};
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/hist_top_tb.sv b/tb/hist_top_tb.sv
index cca32b4..1ac731b 100644
--- a/tb/hist_top_tb.sv
+++ b/tb/hist_top_tb.sv
@@ -1028,6 +1028,7 @@ module hist_top_tb;
   endfunction
 
   task automatic clear_sequence();
+    model.bist_clear();
     rebase_open = 0;
     subframe_index = 0;
     readout_running = 0;
@@ -1363,33 +1364,145 @@ module hist_top_tb;
                        fault_ports[m]));
   endtask
 
-  task automatic run_bist();
+  // BIST_STATUS against the model, with BUSY 0, and the eight result words
+  task automatic check_bist_results(input bist_result_t results[8], input string what);
     logic [31:0] data;
-    bist_result_t expected[8];
-    configure(4095, 500, 11, 4);
-    set_peaks(24, -8);
+    read_reg(BIST_STATUS, data);
+    if (data !== model.bist_status(0))
+      fail($sformatf("%s: BIST_STATUS reads 0x%08h, expected 0x%08h", what, data, model.bist_status(0)));
+    for (int m = 0; m < 8; m++) begin
+      read_reg(BIST_FAIL + 12'(4 * m), data);
+      if (data !== {results[m].failed, 14'b0, 1'(results[m].port), 7'b0, 9'(results[m].address)})
+        fail($sformatf("%s: BIST_FAIL_ADDR[%0d] reads 0x%08h, expected failed %0d port %0d word %0d", what, m, data,
+                       results[m].failed, results[m].port, results[m].address));
+    end
+  endtask
+
+  // Reads BIST_STATUS while a run is busy, until the given cycle or, with to_end, until BUSY falls.
+  // DONE must read 0 while BUSY is 1, and 1 with the run's own FAIL bits in the read that sees BUSY
+  // fall. FAIL is not checked while the run is busy, because it rises at each macro's first failure.
+  task automatic poll_bist(input string what, input longint until_cycle, input bit to_end);
+    logic [31:0] data;
+    bit reported;
+    reported = 0;
+    forever begin
+      read_reg(BIST_STATUS, data);
+      if (!data[9])
+        break;
+      if (data[8] && !reported) begin
+        fail($sformatf("%s: BIST_STATUS.DONE reads 1 while BUSY is 1 (0x%08h)", what, data));
+        reported = 1;
+      end
+      if (cycle >= until_cycle) begin
+        if (to_end)
+          fail($sformatf("%s: BIST_STATUS.BUSY still 1 at cycle %0d", what, until_cycle));
+        return;
+      end
+    end
+    if (!to_end) begin
+      fail($sformatf("%s: BIST_STATUS.BUSY fell before cycle %0d", what, until_cycle));
+      return;
+    end
+    model.bist_end();
+    if (data !== model.bist_status(0))
+      fail($sformatf("%s: BIST_STATUS reads 0x%08h once BUSY has fallen, expected 0x%08h", what, data,
+                     model.bist_status(0)));
+  endtask
+
+  // An accepted start with lanes offered traffic throughout, polled from the first read after the start.
+  // With cut set, rst_n is asserted 3,000 cycles into the run.
+  task automatic bist_run(input string what, input bist_result_t results[8], input bit cut, output int cycles);
+    logic [31:0] data;
+    logic [7:0]  fail_mask;
+    longint      started;
+    fail_mask = '0;
+    cycles = 0;
+    for (int m = 0; m < 8; m++)
+      fail_mask[m] = results[m].failed;
+    set_load(0);
+    wait_cycles(20);
+    write_reg(BIST_CTRL, 1);
+    model.bist_start(fail_mask);
+    started = cycle;
+    poll_bist({what, ", first read after the start"}, started, 0);
+    wait_status(BIST_BUSY, 1, 200, "BIST start");
+    block_accepts();
+    set_tracking(0);
+    bist_running = 1;
+    model.initialize(init_origin);
+
+    // offered throughout, and never accepted
     set_load(2);
-    profile = PEAK;
-    wait_cycles(800);
+    if (cut) begin
+      poll_bist(what, started + 3000, 0);
+      set_load(0);
+      power_on();
+      read_reg(BIST_STATUS, data);
+      if (data !== 0)
+        fail($sformatf("%s: BIST_STATUS reads 0x%08h after rst_n and the initialization, expected 0", what, data));
+      expect_reg(BIST_CYCLES, 0);
+      return;
+    end
+    poll_bist(what, started + 2000, 0);
+    pulse(0);
+    wait_cycles(50);
+    pulse(1);
+    poll_bist(what, started + 14000, 1);
+    bist_running = 0;
+    init_running = 1;
+    sram_probe_pkg::clear_faults();
+    read_reg(STATUS, data);
+    if (data[INIT_BUSY])
+      pulse(0);
+    else
+      fail("STATUS.INIT_BUSY is 0 right after BIST_BUSY fell");
+    set_load(0);
+    wait_status(INIT_BUSY, 0, 1500, "initialization after BIST");
+    init_running = 0;
+
+    read_reg(BIST_CYCLES, data);
+    cycles = data[15:0];
+    check_bist_results(results, what);
+    accept_enabled = 1;
+    set_tracking(1);
+    set_load(2);
+  endtask
 
-    // refused during a rebase and a readout
+  // BIST_CTRL.START and CTRL.INIT refused during a rebase and a readout leave BIST_STATUS and the
+  // results as they were.
+  task automatic refused_starts(input bist_result_t results[8], input string what);
     profile = SPRINKLE;
     pulse(0);
     wait_cycles(100);
     write_reg(BIST_CTRL, 1, 1);
     write_reg(CTRL, 3, 1);
+    check_bist_results(results, {"start refused during a rebase ", what});
     wait_rebase("rebase before BIST");
     profile = PEAK;
     wait_cycles(200);
     pulse(1);
     wait_cycles(300);
     write_reg(BIST_CTRL, 1, 1);
+    check_bist_results(results, {"start refused during a readout ", what});
     wait_readout(4000);
-    expect_reg(BIST_STATUS, 0);
+  endtask
+
+  task automatic run_bist();
+    bist_result_t expected[8];
+    bist_result_t clean[8];
+    int           cycles;
+    configure(4095, 500, 11, 4);
+    set_peaks(24, -8);
+    set_load(2);
+    profile = PEAK;
+    wait_cycles(800);
+
+    for (int m = 0; m < 8; m++)
+      clean[m] = '{0, 0, 0};
+    refused_starts(clean, "before any run");
 
     // Run 0 has cell faults and a coupling, runs 1 and 2 one port fault in every macro, run 3 none.
     for (int run = 0; run < 4; run++) begin
-      int fail_mask;
       case (run)
         0: begin
           sram_probe_pkg::inject(1, 341, 7, 1, sram_probe_pkg::CELL);
@@ -1406,58 +1519,28 @@ module hist_top_tb;
         expected[m] = march_c_minus(m, m < 4 ? 512 : 256);
       if (run == 1 || run == 2)
         check_fault_set(expected);
-      set_load(0);
-      wait_cycles(20);
-      write_reg(BIST_CTRL, 1);
-      wait_status(BIST_BUSY, 1, 200, "BIST start");
-      block_accepts();
-      set_tracking(0);
-      bist_running = 1;
-      model.initialize(init_origin);
-
-      // offered throughout, and never accepted
-      set_load(2);
-      wait_cycles(2000);
-      pulse(0);
-      wait_cycles(50);
-      pulse(1);
-      wait_status(BIST_BUSY, 0, 14000, "BIST run");
-      bist_running = 0;
-      init_running = 1;
-      sram_probe_pkg::clear_faults();
-      read_reg(STATUS, data);
-      if (data[INIT_BUSY])
-        pulse(0);
-      else
-        fail("STATUS.INIT_BUSY is 0 right after BIST_BUSY fell");
-      set_load(0);
-      wait_status(INIT_BUSY, 0, 1500, "initialization after BIST");
-      init_running = 0;
-
-      read_reg(BIST_CYCLES, data);
+      bist_run($sformatf("BIST run %0d", run), expected, 0, cycles);
       if (run == 3)
-        $display("FIGURE bist_cycles %0d", data[15:0]);
+        $display("FIGURE bist_cycles %0d", cycles);
       else
-        $display("BIST with faults: %0d cycles", data[15:0]);
-      fail_mask = 0;
-      for (int m = 0; m < 8; m++) begin
-        if (expected[m].failed)
-          fail_mask |= 1 << m;
-        expect_reg(BIST_FAIL + 12'(4 * m), {expected[m].failed, 14'b0, 1'(expected[m].port), 7'b0, 9'(expected[m].address)});
-      end
-      expect_reg(BIST_STATUS, {22'b0, 1'b0, 1'b1, 8'(fail_mask)});
-      accept_enabled = 1;
-      set_tracking(1);
-      set_load(2);
+        $display("BIST with faults: %0d cycles", cycles);
+
+      // DONE and the results of the port 1 set outlast refused starts
+      if (run == 2)
+        refused_starts(expected, "after BIST run 2");
     end
     check_overruns();
 
     // lanes count again after the initialization
     wait_cycles(1000);
     frame_end(4000);
-    expect_reg(FRAME_COUNT, 2);
+    expect_reg(FRAME_COUNT, 3);
+
+    // rst_n in mid-run clears DONE, which stays 0 until the next run ends
+    bist_run("BIST run cut by rst_n", clean, 1, cycles);
+    bist_run("BIST run after rst_n", clean, 0, cycles);
 
-    // rst_n clears the BIST results
+    // rst_n clears DONE after a run
     set_load(0);
     wait_cycles(10);
     power_on();
@@ -2714,14 +2797,14 @@ module hist_top_tb;
     expect_reg(REBASE_CYCLES, 0);
     expect_reg(BIST_STATUS, 0);
     expect_reg(BIST_CYCLES, 0);
-    expect_reg(REVISION, 32'h20);
+    expect_reg(REVISION, 32'h21);
     expect_reg(12'h030, 0);
     write_reg(12'h030, 32'hffff_ffff);
     expect_reg(12'h030, 0);
     write_reg(ID, 0);
     expect_reg(ID, 32'h4849_5354);
     write_reg(REVISION, 32'hffff_ffff);
-    expect_reg(REVISION, 32'h20);
+    expect_reg(REVISION, 32'h21);
     write_reg(BIN_SCALE, 32'hffff_f123);
     expect_reg(BIN_SCALE, 32'h123);
     write_reg(INIT_ORIGIN, 32'hffff_ffff);
diff --git a/tests/bist_netlist/bist_netlist_tb.sv b/tests/bist_netlist/bist_netlist_tb.sv
index 56d28dd..2bb1ef5 100644
--- a/tests/bist_netlist/bist_netlist_tb.sv
+++ b/tests/bist_netlist/bist_netlist_tb.sv
@@ -235,6 +235,9 @@ module bist_netlist_tb;
     int          cycles;
     int          started;
     int          fail_mask;
+    int          polls;
+    int          done_polls;
+    logic        first_done;
 
     passed = 0;
     failed = 0;
@@ -301,6 +304,45 @@ module bist_netlist_tb;
         check(data === expected, $sformatf("macro %0d %s, expected to pass (BIST_FAIL_ADDR %08h)", m, result,
                                            data));
     end
+
+    // SECOND RUN
+    // DONE belongs to the last run started, so it must read 0 from the first read after this start until
+    // BUSY falls, and then 1 with the same results.
+    apb_transfer(1'b1, BIST_CTRL, 32'd1, data, error);
+    started = clk_cycle;
+    check(!error, "second BIST_CTRL.START accepted");
+    if (error)
+      finish_run();
+    polls = 0;
+    done_polls = 0;
+    first_done = 1'bx;
+    do begin
+      read_reg(BIST_STATUS, status);
+      if (polls == 0)
+        first_done = status[BIST_DONE];
+      if (status[BIST_BUSY] !== 1'b0) begin
+        polls++;
+        if (status[BIST_DONE] !== 1'b0)
+          done_polls++;
+      end
+    end while (status[BIST_BUSY] !== 1'b0 && clk_cycle - started < WATCHDOG);
+    check(polls > 0 && first_done === 1'b0,
+          $sformatf("BIST_STATUS.DONE reads %b in the first read after the second start", first_done));
+    check(done_polls == 0,
+          $sformatf("BIST_STATUS.DONE reads 0 while the second run is busy (%0d of %0d reads give 1)", done_polls,
+                    polls));
+    check(status === {22'd0, 1'b0, 1'b1, 8'(fail_mask)},
+          $sformatf("BIST_STATUS %08h when the second run ends, expected DONE with FAIL %02h", status, fail_mask));
+    wait_bit(STATUS, INIT_BUSY, 1'b0, "initialization after the second run ends");
+    read_reg(BIST_CYCLES, data);
+    check(data[15:0] == cycles, $sformatf("second run's BIST_CYCLES %0d equals the first's", data[15:0]));
+    for (int m = 0; m < 8; m++) begin
+      logic [31:0] expected;
+      read_reg(BIST_FAIL + 12'(4 * m), data);
+      expected = expect_fail[m] ? {1'b1, 14'd0, 1'(expect_port[m]), 7'd0, 9'(expect_word[m])} : 32'd0;
+      check(data === expected, $sformatf("macro %0d after the second run: BIST_FAIL_ADDR %08h, expected %08h", m, data,
+                                         expected));
+    end
     finish_run();
   end
 
