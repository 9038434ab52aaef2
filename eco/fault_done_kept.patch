deliberate test bug: the patched controller keeps DONE set across an accepted start, as release 2.0 does.
--- a/build/metal_eco/src/rtl/top/bist_ctrl.sv
+++ b/build/metal_eco/src/rtl/top/bist_ctrl.sv
@@ -126,12 +126,6 @@
           state <= IDLE;
         end
       endcase
-
-      // Clears DONE after the case, so that it overrides every state decode of the recoded state
-      // machine, as the metal-only change does on release 2.0's gates.
-      if ((state == IDLE) && start) begin
-        done <= 1'b0;
-      end
     end
   end
 
