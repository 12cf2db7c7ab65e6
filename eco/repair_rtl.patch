--- a/rtl/dpde.sv
+++ b/rtl/dpde.sv
@@ -112,6 +112,9 @@
   logic [7:0]  singular;
   logic        frame_taken;
   logic        bist_run;
+  logic        tap_active;
+  logic [12:0] bist_mode;
+  logic [12:0] bist_mode_run;
   logic        bist_go;
   logic        bist_refuse;
   logic        bist_busy;
@@ -149,6 +152,9 @@
     .singular         (singular),
     .frame_taken      (frame_taken),
     .bist_run         (bist_run),
+    .tap_active       (tap_active),
+    .bist_mode        (bist_mode),
+    .bist_mode_run    (bist_mode_run),
     .bist_go          (bist_go),
     .bist_refuse      (bist_refuse),
     .bist_busy        (bist_busy),
@@ -275,7 +281,6 @@
 
   // memory BIST
   bist_bus_t               bist;
-  logic [12:0]             bist_mode;
   logic                    bist_done;
   logic                    bist_refused;
   logic [MACROS-1:0]       bist_fail;
@@ -286,7 +291,7 @@
     .rst_n     (core_rst_n),
     .go        (bist_go),
     .refuse    (bist_refuse),
-    .mode      (bist_mode),
+    .mode      (bist_mode_run),
     .bist      (bist),
     .busy      (bist_busy),
     .finished  (bist_finished),
@@ -302,6 +307,7 @@
     .tdo        (tdo),
     .test_mode  (test_mode),
     .bist_run   (bist_run),
+    .tap_active (tap_active),
     .bist_mode  (bist_mode),
     .bist_done  (bist_done),
     .bist_refused (bist_refused),
--- a/rtl/dpde_control.sv
+++ b/rtl/dpde_control.sv
@@ -50,6 +50,9 @@
 
   // BIST request from tck and the controller
   input  logic        bist_run,
+  input  logic        tap_active,
+  input  logic [12:0] bist_mode,
+  output logic [12:0] bist_mode_run,
   output logic        bist_go,
   output logic        bist_refuse,
   input  logic        bist_busy,
@@ -62,6 +65,7 @@
   logic host_req_sync;
   logic status_req_sync;
   logic bist_run_sync;
+  logic tap_active_sync;
 
   dpde_sync u_host_req_sync (
     .clk   (clk),
@@ -84,6 +88,13 @@
     .q     (bist_run_sync)
   );
 
+  dpde_sync u_tap_active_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (tap_active),
+    .q     (tap_active_sync)
+  );
+
   // state declarations
   typedef enum logic [1:0] {
     EST_IDLE,
@@ -107,9 +118,16 @@
   assign estimate_busy = estimate_state != EST_IDLE;
 
   // BIST request edge
-  // The last level is held while rst_n is applied, so a request made during
-  // reset is seen once the reset ends.
+  // Each MBIST_RUN Update-IR raises the synchronized request once. The rise
+  // is found by a flop without reset, so it is seen while rst_n is applied
+  // too; a rise during the reset is kept in bist_reset_req and decided in the
+  // first cycle after the reset, while a request held from before the reset
+  // is dropped with bist_pending. Test-Logic-Reset clears bist_reset_req, so
+  // the unknown state of these flops at power-up, where trst_n is applied
+  // with rst_n, cannot leave a request behind.
   logic bist_run_last;
+  logic bist_rise;
+  logic bist_reset_req;
   logic bist_edge;
   logic bist_pending;
   logic bist_active;
@@ -118,12 +136,34 @@
   logic bist_grant;
 
   always_ff @(posedge clk) begin
-    if (rst_n) begin
-      bist_run_last <= bist_run_sync;
+    bist_run_last <= bist_run_sync;
+  end
+
+  assign bist_rise = bist_run_sync && !bist_run_last;
+
+  always_ff @(posedge clk) begin
+    if (rst_n || !tap_active_sync) begin
+      bist_reset_req <= 1'b0;
+    end else if (bist_rise) begin
+      bist_reset_req <= 1'b1;
     end
   end
 
-  assign bist_edge = bist_run_sync && !bist_run_last;
+  assign bist_edge = bist_rise || bist_reset_req;
+
+  // MBIST_MODE for the run that the request starts, taken in the cycle the
+  // synchronized request rises. MBIST_MODE changes only in an Update-DR with
+  // MBIST_MODE in the instruction register, so after the MBIST_RUN Update-IR
+  // it is stable for at least 13 tck cycles (an IR scan of MBIST_MODE, then
+  // Select-DR, Capture-DR, Exit1-DR and Update-DR), or about 270 clk cycles,
+  // while the rise comes two to three clk cycles after that Update-IR. A
+  // later MBIST_RUN update that joins a held request takes the value again;
+  // the run reads this copy when it starts.
+  always_ff @(posedge clk) begin
+    if (bist_rise) begin
+      bist_mode_run <= bist_mode;
+    end
+  end
   assign bist_request = bist_edge || bist_pending;
 
   // BIST arbitration
--- a/rtl/dpde_mbist.sv
+++ b/rtl/dpde_mbist.sv
@@ -12,7 +12,7 @@
 
   input  logic        go,
   input  logic        refuse,
-  input  logic [12:0] mode,
+  input  logic [12:0] mode,  // MBIST_MODE as the controller took it for this run
 
   output bist_bus_t   bist,
   output logic        busy,
--- a/rtl/dpde_tap.sv
+++ b/rtl/dpde_tap.sv
@@ -12,6 +12,7 @@
   output logic                    tdo,
 
   output logic                    test_mode,
+  output logic                    tap_active,
   output logic                    bist_run,
   output logic [12:0]             bist_mode,
 
@@ -83,6 +84,16 @@
     end
   end
 
+  // Low in Test-Logic-Reset, from a flop of its own for the crossing into
+  // clk, where it clears a BIST request kept through rst_n
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tap_active <= 1'b0;
+    end else begin
+      tap_active <= state_next != TEST_LOGIC_RESET;
+    end
+  end
+
   // instruction register
   logic [3:0] ir_shift;
   logic [3:0] ir;
@@ -98,7 +109,12 @@
   end
 
   // Test mode and the run request come from flops of their own, so they
-  // never glitch while the instruction register is decoded.
+  // never glitch while the instruction register is decoded. The request
+  // falls in Capture-IR, so every Update-IR that loads MBIST_RUN, also over
+  // MBIST_RUN, gives the controller a new rising edge. It stays high for at
+  // least three tck cycles (Select-DR, Select-IR, Capture-IR) and low for at
+  // least six (Shift-IR four times, Exit1-IR, Update-IR), far longer than the
+  // two-stage synchronizer into clk needs.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir <= IDCODE;
@@ -108,6 +124,8 @@
       ir <= IDCODE;
       test_mode <= 1'b0;
       bist_run <= 1'b0;
+    end else if (state == CAPTURE_IR) begin
+      bist_run <= 1'b0;
     end else if (state == UPDATE_IR) begin
       ir <= ir_shift;
       test_mode <= ir_shift == SCAN_MODE;
