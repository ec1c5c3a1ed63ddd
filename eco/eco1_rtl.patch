--- a/rtl/frp_trace_packer.sv
+++ b/rtl/frp_trace_packer.sv
@@ -158,11 +158,17 @@
     end
   end
 
+  // Each line is held for a second cycle, so that a trigger matrix that
+  // samples at half the core rate sees every pulse.
+  logic [7:0] trigger_hold;
+
   always_ff @(posedge clock) begin
     if (!core_reset_n) begin
-      trigger <= '0;
+      trigger      <= '0;
+      trigger_hold <= '0;
     end else begin
-      trigger <= trigger_next;
+      trigger      <= trigger_next | trigger_hold;
+      trigger_hold <= trigger_next;
     end
   end
 
