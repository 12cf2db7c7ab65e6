--- a/rtl/dpde.sv
+++ b/rtl/dpde.sv
@@ -107,6 +107,7 @@
   logic        cpl_ack;
   logic [31:0] cpl_rdata;
   logic        solve_start;
+  logic        abort;
   logic [31:0] solve_loading;
   logic [7:0]  singular;
   logic        frame_taken;
@@ -134,6 +135,7 @@
     .status_ack       (status_ack),
     .status           (status),
     .arm              (arm),
+    .abort            (abort),
     .load_done        (load_done),
     .accum_start      (accum_start),
     .accum_first      (accum_first),
@@ -194,6 +196,7 @@
     .cap_valid        (dfe_cap_valid),
     .cap_data         (dfe_cap_data),
     .arm              (arm),
+    .abort            (abort),
     .load_done        (load_done),
     .accum_start      (accum_start),
     .accum_first      (accum_first),
@@ -239,6 +242,7 @@
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
     .start         (solve_start),
+    .abort         (abort),
     .loading       (solve_loading),
     .gram_rd_en    (gram_rd_en),
     .gram_rd_macro (gram_rd_macro),
@@ -261,6 +265,7 @@
   dpde_coef_link u_coef_link (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .abort          (abort),
     .in_valid       (coef_valid),
     .in_first       (coef_first),
     .in_last        (coef_last),
--- a/rtl/dpde_accum_seq.sv
+++ b/rtl/dpde_accum_seq.sv
@@ -3,7 +3,10 @@
 // The reads of a sample issue in the first 16 cycles of its slot, and a chain
 // of delayed slot strobes times the basis steps, so that two samples can be
 // in flight when the slot is short. The Gram lanes count slots of their own
-// from the first term load, TERM_AT + 1 cycles behind the reflection.
+// from the first term load, TERM_AT + 1 cycles behind the reflection. An
+// abort stops the slots at once, and busy stays high for DRAIN_CYCLES more so
+// that the samples in flight finish their Gram writes before the clock gates
+// close.
 module dpde_accum_seq
   import dpde_pkg::*;
 #(
@@ -14,6 +17,7 @@
 
   input  logic                 accum_start,
   input  logic                 accum_first,
+  input  logic                 abort,
   output logic                 accum_read_start,
   input  logic                 last_write,
   output logic                 busy,
@@ -77,6 +81,9 @@
   localparam int T8_AT = 26;
   localparam int CHAIN = T8_AT + 1;
 
+  // the last slot strobe, its term load, one Gram slot and the lane pipeline
+  localparam int DRAIN_CYCLES = 127;
+
   // The start is registered first, because it fans out to every counter.
   logic start;
 
@@ -95,6 +102,7 @@
   logic [SLOT_BITS-1:0] slot_cycle;
   logic [10:0]          sample;
   logic                 slot_end;
+  logic [6:0]           drain;
 
   assign slot_end = slot_cycle == SLOT_BITS'(SLOT_CYCLES - 1);
 
@@ -128,6 +136,19 @@
       end
 
       if (last_write) busy <= 1'b0;
+      if (drain == 7'd1) busy <= 1'b0;
+      if (abort) running <= 1'b0;
+    end
+  end
+
+  // drain after an abort
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain <= '0;
+    end else if (abort) begin
+      drain <= 7'(DRAIN_CYCLES);
+    end else if (drain != 7'd0) begin
+      drain <= drain - 7'd1;
     end
   end
 
--- a/rtl/dpde_capture.sv
+++ b/rtl/dpde_capture.sv
@@ -1,6 +1,7 @@
 // DFE capture with the 513 pin registers, the interleave sort and the write
 // side. While armed, every valid beat is written to all eight capture macros
-// at the next sample address, and after the 256th write the unit disarms.
+// at the next sample address, and after the 256th write or an abort the unit
+// disarms.
 module dpde_capture
   import dpde_pkg::*;
 (
@@ -12,6 +13,7 @@
   input  logic [511:0]      cap_data,
 
   input  logic              arm,
+  input  logic              abort,
   output logic              load_done,
 
   output logic              wr_en,
@@ -57,6 +59,7 @@
         if (wr_en) wr_addr <= wr_addr + 8'd1;
         if (last_beat) armed <= 1'b0;
       end
+      if (abort) armed <= 1'b0;
     end
   end
 
--- a/rtl/dpde_coef_link.sv
+++ b/rtl/dpde_coef_link.sv
@@ -2,10 +2,12 @@
 // The pins are driven by the output entry, and a skid entry catches the word
 // that the solver hands over in the cycle the DFE stops taking. The raw
 // dfe_coef_ready only steers the two entries, so its path from the pin stays
-// short, and in_ready comes from the skid entry's flop alone.
+// short, and in_ready comes from the skid entry's flop alone. An abort empties
+// both entries, which withdraws a word on offer.
 module dpde_coef_link (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        abort,
 
   input  logic        in_valid,
   input  logic        in_first,
@@ -38,7 +40,7 @@
 
   // entry valid bits
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || abort) begin
       dfe_coef_valid <= 1'b0;
       skid_valid <= 1'b0;
     end else if (out_free) begin
@@ -51,7 +53,7 @@
 
   // output entry, with the frame marks kept defined while nothing is offered
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || abort) begin
       dfe_coef_first <= 1'b0;
       dfe_coef_last <= 1'b0;
     end else if (out_free) begin
--- a/rtl/dpde_control.sv
+++ b/rtl/dpde_control.sv
@@ -2,7 +2,8 @@
 // between START and a BIST request from the TAP, runs the capture, accumulate
 // and solve phases of an estimate and counts their cycles. The host and status
 // handshakes keep answering while rst_n is applied, refusing every request,
-// so the register port never waits on a core in reset.
+// so the register port never waits on a core in reset. An abort ends a running
+// estimate in any phase and is answered once the core is idle.
 module dpde_control
   import dpde_pkg::*;
 (
@@ -40,6 +41,7 @@
 
   // solver and link
   output logic        solve_start,
+  output logic        abort,
   output logic [31:0] solve_loading,
   input  logic [7:0]  singular,
   input  logic        frame_taken,
@@ -102,7 +104,8 @@
   typedef enum logic [1:0] {
     HOST_IDLE,
     HOST_COUPLING,
-    HOST_ANSWER
+    HOST_ANSWER,
+    HOST_ABORT
   } host_state_t;
 
   estimate_state_t estimate_state;
@@ -197,6 +200,11 @@
   logic count_ok;
   logic start_accept;
   logic coupling_go;
+  logic abort_go;
+  logic abort_end;
+  logic abort_done;
+  logic aborting;
+  logic abort_late;
 
   assign host_new = host_state == HOST_IDLE && host_req_sync;
   assign core_free = rst_n && !estimate_busy && !bist_active && !bist_request;
@@ -207,6 +215,26 @@
   assign coupling_go = host_new && core_free
                        && (host_kind == HOST_COUPLING_READ || host_kind == HOST_COUPLING_WRITE);
 
+  // Abort
+  // The units stop one cycle after abort_go. The DFE can still take a word in
+  // that cycle and the one before, so the outcome is decided two cycles after
+  // abort_go: if the 72nd word was taken by then, the estimate ends as done.
+  assign abort_go = host_new && host_kind == HOST_ABORT && estimate_busy
+                    && !(estimate_state == EST_SOLVE && frame_taken);
+  assign aborting = abort_go || abort || abort_late;
+  assign abort_end = abort_late;
+  assign abort_done = estimate_state == EST_IDLE || (estimate_state == EST_SOLVE && frame_taken);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abort <= 1'b0;
+      abort_late <= 1'b0;
+    end else begin
+      abort <= abort_go;
+      abort_late <= abort;
+    end
+  end
+
   // host answer
   // In reset an access in flight ends as refused, and a new request is
   // answered as refused at once. An answer already given is held.
@@ -227,6 +255,8 @@
         HOST_IDLE: begin
           if (coupling_go) begin
             host_state <= HOST_COUPLING;
+          end else if (abort_go) begin
+            host_state <= HOST_ABORT;
           end else if (host_req_sync) begin
             host_state <= HOST_ANSWER;
             host_ack <= 1'b1;
@@ -248,6 +278,14 @@
             host_ack <= 1'b0;
           end
         end
+        HOST_ABORT: begin
+          if (abort_end) begin
+            host_state <= HOST_ANSWER;
+            host_ack <= 1'b1;
+            host_refused <= abort_done;
+            host_rdata <= '0;
+          end
+        end
         default: begin
           host_state <= HOST_IDLE;
           host_ack <= 1'b0;
@@ -328,13 +366,17 @@
           end
         end
         EST_LOAD: begin
-          if (load_done) begin
+          if (abort_end) begin
+            estimate_state <= EST_IDLE;
+          end else if (load_done && !aborting) begin
             estimate_state <= EST_ACCUM;
             accum_start <= 1'b1;
           end
         end
         EST_ACCUM: begin
-          if (accum_done) begin
+          if (abort_end) begin
+            estimate_state <= EST_IDLE;
+          end else if (accum_done && !aborting) begin
             accum_first <= 1'b0;
             if (capture == last_capture) begin
               estimate_state <= EST_SOLVE;
@@ -350,6 +392,8 @@
           if (frame_taken) begin
             estimate_state <= EST_IDLE;
             done_toggle <= !done_toggle;
+          end else if (abort_end) begin
+            estimate_state <= EST_IDLE;
           end
         end
         default: begin
@@ -370,7 +414,7 @@
     .clk   (clk),
     .rst_n (rst_n),
     .start (arm),
-    .stop  (load_done),
+    .stop  (load_done || !estimate_busy),
     .count (load_cycles)
   );
 
@@ -380,7 +424,7 @@
     .clk   (clk),
     .rst_n (rst_n),
     .start (accum_read_start),
-    .stop  (accum_done),
+    .stop  (accum_done || !estimate_busy),
     .count (accum_cycles)
   );
 
@@ -392,7 +436,7 @@
     .clk   (clk),
     .rst_n (rst_n),
     .start (solve_start),
-    .stop  (frame_taken),
+    .stop  (frame_taken || !estimate_busy),
     .count (solve_cycles)
   );
 
--- a/rtl/dpde_datapath.sv
+++ b/rtl/dpde_datapath.sv
@@ -12,6 +12,7 @@
 
   // sequencer
   input  logic              arm,
+  input  logic              abort,
   output logic              load_done,
   input  logic              accum_start,
   input  logic              accum_first,
@@ -70,6 +71,7 @@
     .cap_valid (cap_valid),
     .cap_data  (cap_data),
     .arm       (arm),
+    .abort     (abort),
     .load_done (load_done),
     .wr_en     (wr_en),
     .wr_addr   (wr_addr),
@@ -113,6 +115,7 @@
     .rst_n            (rst_n),
     .accum_start      (accum_start),
     .accum_first      (accum_first),
+    .abort            (abort),
     .accum_read_start (accum_read_start),
     .last_write       (last_write),
     .busy             (busy),
--- a/rtl/dpde_pkg.sv
+++ b/rtl/dpde_pkg.sv
@@ -90,7 +90,8 @@
   typedef enum logic [1:0] {
     HOST_START = 2'd0,
     HOST_COUPLING_READ = 2'd1,
-    HOST_COUPLING_WRITE = 2'd2
+    HOST_COUPLING_WRITE = 2'd2,
+    HOST_ABORT = 2'd3
   } host_kind_t;
 
   // core status, copied to reg_clk on request
--- a/rtl/dpde_regs.sv
+++ b/rtl/dpde_regs.sv
@@ -87,6 +87,8 @@
       host_wdata <= reg_wdata;
       if (reg_addr[9:8] == 2'b01) begin
         host_kind <= reg_write ? HOST_COUPLING_WRITE : HOST_COUPLING_READ;
+      end else if (reg_wdata[31]) begin
+        host_kind <= HOST_ABORT;
       end else begin
         host_kind <= HOST_START;
       end
@@ -98,11 +100,13 @@
   // decode
   logic is_coupling;
   logic is_command_write;
+  logic is_abort;
   logic count_ok;
   logic local_write;
 
   assign is_coupling = req_addr[9:8] == 2'b01;
   assign is_command_write = req_write && req_addr == ADDR_COMMAND;
+  assign is_abort = is_command_write && host_wdata[31];
   assign count_ok = host_wdata[2:0] >= 3'd1 && host_wdata[2:0] <= 3'd4;
   assign local_write = port_state == PORT_DECODE && req_write && !is_coupling;
 
@@ -143,6 +147,7 @@
   logic        done;
   logic        access_error;
   logic        start_refused;
+  logic        aborted;
   logic        core_answer;
   logic        status_clear;
 
@@ -170,6 +175,7 @@
       done <= 1'b0;
       access_error <= 1'b0;
       start_refused <= 1'b0;
+      aborted <= 1'b0;
     end else begin
       if (done_event) begin
         done <= 1'b1;
@@ -177,7 +183,8 @@
         done <= 1'b0;
       end
 
-      if (core_answer && host_refused && host_kind != HOST_START) begin
+      if (core_answer && host_refused
+          && (host_kind == HOST_COUPLING_READ || host_kind == HOST_COUPLING_WRITE)) begin
         access_error <= 1'b1;
       end else if (status_clear && host_wdata[2]) begin
         access_error <= 1'b0;
@@ -185,11 +192,18 @@
 
       if (core_answer && host_refused && host_kind == HOST_START) begin
         start_refused <= 1'b1;
-      end else if (port_state == PORT_DECODE && is_command_write && !count_ok) begin
+      end else if (port_state == PORT_DECODE && is_command_write && !is_abort && !count_ok) begin
         start_refused <= 1'b1;
       end else if (status_clear && host_wdata[3]) begin
         start_refused <= 1'b0;
       end
+
+      // the core answers an abort that ended an estimate as not refused
+      if (core_answer && !host_refused && host_kind == HOST_ABORT) begin
+        aborted <= 1'b1;
+      end else if (status_clear && host_wdata[6]) begin
+        aborted <= 1'b0;
+      end
     end
   end
 
@@ -217,6 +231,7 @@
           local_rdata[3] = start_refused;
           local_rdata[4] = core_status.bist_busy;
           local_rdata[5] = core_status.coupling_stale;
+          local_rdata[6] = aborted;
           local_rdata[15:8] = core_status.singular;
         end
         ADDR_IRQ_ENABLE: local_rdata[1:0] = irq_enable;
@@ -242,7 +257,7 @@
           end
         end
         PORT_DECODE: begin
-          if (is_coupling || (is_command_write && count_ok)) begin
+          if (is_coupling || is_abort || (is_command_write && count_ok)) begin
             port_state <= PORT_CORE;
             host_req <= 1'b1;
           end else begin
--- a/rtl/dpde_solver.sv
+++ b/rtl/dpde_solver.sv
@@ -4,7 +4,10 @@
 // link. The loops issue one micro-operation a cycle in program order, and a
 // scoreboard on the sixteen working registers holds an operation until its
 // operands have been written back, so the program does not depend on the
-// latencies of the float units.
+// latencies of the float units. An abort returns the sequencer to idle and
+// withdraws the word on offer. Operations still in the float units stay there
+// behind the closed clock gate and finish early in the next copy phase, which
+// issues none.
 module dpde_solver
   import dpde_pkg::*;
 (
@@ -13,6 +16,7 @@
   input  logic        scan_en,
 
   input  logic        start,
+  input  logic        abort,
   input  logic [31:0] loading,
 
   // Gram store read
@@ -422,7 +426,7 @@
   logic [2:0] load_pair;
 
   always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || abort) begin
       load_issued <= 1'b0;
       load_valid <= 1'b0;
     end else begin
@@ -493,7 +497,7 @@
   assign gram_rd_word = copy_word;
 
   always_ff @(posedge gated_clk) begin
-    if (!rst_n) copy_valid <= '0;
+    if (!rst_n || abort) copy_valid <= '0;
     else copy_valid <= {copy_valid[3:0], copy_reading};
   end
 
@@ -699,6 +703,12 @@
         end
       end
     end
+
+    if (abort) begin
+      phase <= IDLE;
+      copy_reading <= 1'b0;
+      coef_valid <= 1'b0;
+    end
   end
 
   always_ff @(posedge gated_clk) begin
@@ -715,7 +725,7 @@
   assign op_address = op.rhs ? RHS_BASE + {2'b00, op.column} : upper_address(op.row, op.column);
 
   always_ff @(posedge gated_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || abort) begin
       sol_re <= 1'b0;
       sol_we <= 1'b0;
     end else begin
