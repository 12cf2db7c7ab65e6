--- a/rtl/dpde_control.sv
+++ b/rtl/dpde_control.sv
@@ -3,7 +3,9 @@
 // and solve phases of an estimate and counts their cycles. The host and status
 // handshakes keep answering while rst_n is applied, refusing every request,
 // so the register port never waits on a core in reset. An abort ends a running
-// estimate in any phase and is answered once the core is idle.
+// estimate in any phase and is answered once the core is idle. A START's
+// REPEAT field runs that many further estimates after the first, each armed
+// as soon as the previous one's last word is taken.
 module dpde_control
   import dpde_pkg::*;
 (
@@ -339,6 +341,27 @@
     end
   end
 
+  // Estimates still to run after the current one
+  // Only read in the solve phase, which a START always precedes, so it needs
+  // no reset.
+  logic [3:0] repeat_left;
+  logic       repeat_more;
+  logic       repeat_stop;
+
+  assign repeat_more = repeat_left != 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (start_accept) begin
+      repeat_left <= host_wdata[7:4];
+    end else if (frame_taken) begin
+      repeat_left <= repeat_left - 4'd1;
+    end
+  end
+
+  // An abort that arrives with the last word of an estimate is answered at
+  // once and changes nothing in that estimate, but it still ends the run.
+  assign repeat_stop = aborting || (host_new && host_kind == HOST_ABORT);
+
   // estimate sequencer
   logic done_toggle;
 
@@ -390,8 +413,15 @@
         end
         EST_SOLVE: begin
           if (frame_taken) begin
-            estimate_state <= EST_IDLE;
             done_toggle <= !done_toggle;
+            if (repeat_more && !repeat_stop) begin
+              estimate_state <= EST_LOAD;
+              capture <= '0;
+              arm <= 1'b1;
+              accum_first <= 1'b1;
+            end else begin
+              estimate_state <= EST_IDLE;
+            end
           end else if (abort_end) begin
             estimate_state <= EST_IDLE;
           end
