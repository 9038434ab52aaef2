diff --git a/rtl/top/bist_ctrl.sv b/rtl/top/bist_ctrl.sv
index f337b3b..2804374 100644
--- a/rtl/top/bist_ctrl.sv
+++ b/rtl/top/bist_ctrl.sv
@@ -6,7 +6,7 @@ module bist_ctrl (
 
   input  logic        start,
   output logic        busy,
-  output logic        done,     // a run has ended since reset
+  output logic        done,     // the last run started has ended
   output logic        finish,   // one cycle at the end of a run
   output logic [15:0] cycles,
 
@@ -126,6 +126,12 @@ module bist_ctrl (
           state <= IDLE;
         end
       endcase
+
+      // Clears DONE after the case, so that it overrides every state decode of the recoded state
+      // machine, as the metal-only change does on release 2.0's gates.
+      if ((state == IDLE) && start) begin
+        done <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 5d92aba..d08559d 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -62,7 +62,7 @@ module reg_file (
   localparam logic [9:0] ADDR_BIST_FAIL     = 10'h020;  // eight words
 
   localparam logic [31:0] BLOCK_ID = 32'h4849_5354;
-  localparam logic [7:0]  REVISION = 8'h20;  // major 7:4, minor 3:0
+  localparam logic [7:0]  REVISION = 8'h21;  // major 7:4, minor 3:0
 
   // WRITE DECODE
   logic write;
