--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,6 +104,76 @@
 for debugging. Together they count as one run, because the sign-off's
 design check allows at most 12 bench runs.
 
+BIST requests
+-------------
+
+Every Update-IR that loads MBIST_RUN requests a BIST run, also when
+MBIST_RUN is in the IR already, and the run takes MBIST_MODE as it stood at
+that update. Four parts test this. A run may take more than one part, listed with commas
+(``+part=repair_mode,repair_reset``), and each of these four parts starts
+from its own power-up in turn. The bench prints the ``clk`` cycles of every part.
+
++--------------+------------+---------------------------------------------+
+| part         | after run  | what it does                                |
++==============+============+=============================================+
+| repair_rerun | tap        | MBIST_RUN loaded from Test-Logic-Reset,     |
+|              |            | the whole coupling matrix written again     |
+|              |            | after the run, then MBIST_RUN loaded over   |
+|              |            | MBIST_RUN. The second run must set          |
+|              |            | bist_busy for 5,125 cycles and              |
+|              |            | coupling_stale, read zero in MBIST_STATUS   |
+|              |            | while it runs, end clean and leave the      |
+|              |            | checkerboard in every 17th coupling word    |
++--------------+------------+---------------------------------------------+
+| repair_held  | cases      | MBIST_RUN loaded over MBIST_RUN 1,000       |
+|              |            | cycles into a run. A second run must follow |
+|              |            | the first, clean, and no third              |
++--------------+------------+---------------------------------------------+
+| repair_mode  | collisions | BYPASS and MBIST_RUN during a clean run,    |
+|              |            | then MBIST_MODE set to a fault in macro 4   |
+|              |            | at address 12 about 200 cycles before that  |
+|              |            | run ends. The held run must end clean and   |
+|              |            | the next run must report the fault. Then a  |
+|              |            | held request is joined by a second          |
+|              |            | MBIST_RUN after MBIST_MODE moved the fault  |
+|              |            | to macro 11 at address 0x35, and MBIST_MODE |
+|              |            | is cleared again near the end. The held run |
+|              |            | must report macro 11                        |
++--------------+------------+---------------------------------------------+
+| repair_reset | collisions | with MBIST_MODE on macro 11 at address      |
+|              |            | 0x35, MBIST_RUN, MBIST_MODE (macro 4 at     |
+|              |            | address 12) and MBIST_STATUS loaded while   |
+|              |            | ``rst_n`` is applied. One run must follow   |
+|              |            | the release and report macro 11             |
++--------------+------------+---------------------------------------------+
+
+The status copy lags the core by up to ten ``reg_clk`` cycles, so the parts
+read bist_busy at fixed points. It must be high 150 cycles before the
+nominal end of each run (5,125 cycles per run from the request), and low
+within 150 cycles after the last one. Two runs back to back leave bist_busy
+low in the core for one cycle, which a STATUS read can catch, so the bench
+does not poll across that point. With seed 1 and ``clk`` at 943 ps the parts take
+37,971 ``clk`` cycles of the tap run, 17,322 of the cases run and 53,859
+of the collisions run. Each part fails on the RTL without the request repair.
+
+Status copy after reg_rst_n
+---------------------------
+
+The part ``reset_copy`` follows the ``single`` run and starts from the state it
+leaves: idle after an estimate, with the coupling memory loaded. Unlike the
+other parts it has no power-up of its own, so it fails as a run alone. It stops
+``clk``, applies ``reg_rst_n`` alone for eight ``reg_clk`` cycles and reads
+STATUS and the three cycle counters twice, 30 ``reg_clk`` cycles apart.
+The status copy is refreshed by a handshake that the core answers on
+``clk`` edges, so no snapshot can arrive, and STATUS must read with
+coupling_stale set and the sticky bits clear, and the counters zero
+(interface specification, section "Register port timing"). Then ``clk``
+runs again, and STATUS must show the core idle with coupling_stale clear
+and no sticky bit set, and the counters must read their values from before
+the reset. The part fails if any of the three counters reads zero, or
+coupling_stale is set, before the reset. It fails on RTL whose status copy
+leaves ``reg_rst_n`` with coupling_stale clear.
+
 Every run also checks the port rules continuously: the four-phase register
 handshake, held read data and word order on the coefficient link, outputs
 that change only at their clock's edge (``tdo`` at the falling edge of
--- a/tb/dpde_tb.sv
+++ b/tb/dpde_tb.sv
@@ -92,6 +92,9 @@
 
   // run settings
   string   test_name;
+  string   part_list;
+  string   part_name;
+  longint  part_from;
   int      seed;
   real     period_ns;
   real     reg_period_ns;
@@ -3667,6 +3670,304 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // run parts: BIST requests, one run for every MBIST_RUN Update-IR, and
+  // MBIST_MODE as it stood at that update
+
+  localparam int BIST_CYCLES = 5125;
+  localparam int BIST_MARGIN = 150;
+  localparam int BIST_INSIDE = 1000;
+  localparam int MODE_LEAD = 200;
+  localparam int MODE_SCAN_TCK = 19;
+  localparam logic [12:0] MODE_CLEAN = 13'h0;
+  localparam logic [12:0] MODE_MACRO4 = {8'd12, 4'd4, 1'b1};
+  localparam logic [12:0] MODE_MACRO11 = {8'h35, 4'd11, 1'b1};
+
+  function automatic logic [31:0] checkerboard(input int word);
+    return (word % 2 == 1) ? 32'h5555_5555 : 32'hAAAA_AAAA;
+  endfunction
+
+  // clk cycle at which the instruction or data register of the last scan
+  // took effect, one tck cycle after the edge into Update-IR or Update-DR
+  function automatic longint update_cycle();
+    return cycle_at(tap_update_time + TCK_PERIOD_NS);
+  endfunction
+
+  // bist_busy as a STATUS read at clk cycle 'cycle' shows it. The cycles are
+  // counted from 'from', where the request took effect (an MBIST_RUN update
+  // or the end of rst_n).
+  task automatic bist_busy_at(input longint from, input longint cycle, input bit expected,
+                              input string what);
+    logic [31:0] status;
+    if (clk_cycle > cycle)
+      fail($sformatf("%s: the bench reached cycle %0d late, at %0d", what, cycle - from, clk_cycle - from));
+    wait (clk_cycle >= cycle);
+    status_read(status);
+    if (status[4] !== expected)
+      fail($sformatf("%s: bist_busy %b at %0d clk cycles after the request, expected %b",
+                     what, status[4], cycle - from, expected));
+  endtask
+
+  // The status copy lags the core by up to ten reg_clk cycles, so the fall is
+  // judged within BIST_MARGIN cycles of the nominal end of 'runs' runs back to
+  // back. The pause between two such runs is too short for it to judge.
+  task automatic bist_end(input longint from, input int runs, input string what);
+    longint nominal;
+    nominal = from + runs * BIST_CYCLES;
+    bist_busy_at(from, nominal - BIST_MARGIN, 1'b1, what);
+    wait_status(BIST_BUSY, 32'h0, $rtoi(3 * BIST_MARGIN * period_ns / reg_period_ns),
+                {what, ": bist_busy falls"});
+    if (clk_cycle > nominal + BIST_MARGIN)
+      fail($sformatf("%s: bist_busy fell %0d clk cycles after the request, expected %0d runs of %0d",
+                     what, clk_cycle - from, runs, BIST_CYCLES));
+    note($sformatf("%s: bist_busy seen low %0d clk cycles after the request",
+                   what, clk_cycle - from));
+  endtask
+
+  // MBIST_STATUS while a run is active reads zero, done included
+  task automatic mbist_expect_running(input string what);
+    logic [127:0] value;
+    mbist_status(value);
+    if (value !== '0)
+      fail($sformatf("%s: MBIST_STATUS 0x%032h while the run is active, expected zero", what, value));
+  endtask
+
+  // the result of the run that has just ended, with MBIST_STATUS in the IR
+  task automatic mbist_expect_result(input logic [13:0] expected_fail, input int fail_macro,
+                                     input logic [7:0] fail_address, input string what);
+    logic [127:0] value;
+    mbist_wait_done(value);
+    if (value[1] !== 1'b0)
+      fail({what, ": BIST refused"});
+    if (value[15:2] !== expected_fail)
+      fail($sformatf("%s: fail flags %014b, expected %014b", what, value[15:2], expected_fail));
+    if (fail_macro >= 0 && value[16 + 8 * fail_macro +: 8] !== fail_address)
+      fail($sformatf("%s: macro %0d first failing address 0x%02h, expected 0x%02h", what,
+                     fail_macro, value[16 + 8 * fail_macro +: 8], fail_address));
+  endtask
+
+  // no further run after the last one ended
+  task automatic expect_no_more_runs(input string what);
+    logic [127:0] value;
+    wait_clk(BIST_INSIDE);
+    expect_status(BIST_BUSY, 32'h0, {what, ": no further run"});
+    tap_shift_dr(128, 128'h0, value);
+    if (value[0] !== 1'b1)
+      fail($sformatf("%s: MBIST_STATUS 0x%032h, done fell again", what, value));
+  endtask
+
+  // MBIST_MODE scanned in so that it takes effect about MODE_LEAD cycles
+  // before clk cycle 'cycle', and the cycle at which it did
+  task automatic mbist_mode_before(input longint cycle, input logic [12:0] mode, output longint updated);
+    logic [127:0] ignored;
+    tap_instruction(IR_MBIST_MODE);
+    wait (clk_cycle >= cycle - MODE_LEAD - $rtoi(MODE_SCAN_TCK * TCK_PERIOD_NS / period_ns));
+    tap_shift_dr(13, {115'h0, mode}, ignored);
+    updated = update_cycle();
+  endtask
+
+
+  // part repair_rerun: MBIST_RUN loaded over MBIST_RUN after the first run
+  // has ended must start a second run
+  task automatic test_repair_rerun();
+    longint first;
+    longint second;
+    power_up();
+    set_phase("MBIST_RUN over MBIST_RUN", 100000.0);
+    for (int word = 0; word < COUPLING_WORDS; word++)
+      case_coupling[word] = {1'b0, ~checkerboard(word)};
+    load_coupling();
+
+    // run 1 from Test-Logic-Reset, MBIST_RUN kept in the IR
+    allow(20000.0);
+    tap_reset_by_tms();
+    tap_instruction(IR_MBIST_RUN);
+    first = update_cycle();
+    wait_status(BIST_BUSY | COUPLING_STALE, BIST_BUSY | COUPLING_STALE, 30, "run 1 granted");
+    bist_end(first, 1, "run 1");
+
+    load_coupling();
+
+    // Run 2 is requested from Run-Test/Idle, because Test-Logic-Reset would
+    // take MBIST_RUN out of the IR first.
+    allow(20000.0);
+    tap_instruction(IR_MBIST_RUN);
+    second = update_cycle();
+    wait_status(BIST_BUSY | COUPLING_STALE, BIST_BUSY | COUPLING_STALE, 30,
+                "MBIST_RUN over MBIST_RUN: run 2 granted");
+    mbist_expect_running("run 2");
+    bist_end(second, 1, "run 2");
+    mbist_expect_result(14'h0, -1, 8'h0, "run 2");
+    expect_status(BUSY | BIST_BUSY | COUPLING_STALE, COUPLING_STALE, "STATUS after run 2");
+    for (int word = 0; word < COUPLING_WORDS; word += 17)
+      check_coupling_word(word, checkerboard(word), "checkerboard left by run 2");
+    expect_no_more_runs("run 2");
+  endtask
+
+  // part repair_held: MBIST_RUN loaded over MBIST_RUN while the first run is
+  // active is held and starts a second run when the first one ends
+  task automatic test_repair_held();
+    longint first;
+    power_up();
+    set_phase("MBIST_RUN over a running BIST run", 100000.0);
+    tap_instruction(IR_MBIST_RUN);
+    first = update_cycle();
+    wait_status(BIST_BUSY, BIST_BUSY, 30, "run 1 granted");
+
+    wait (clk_cycle >= first + BIST_INSIDE);
+    tap_instruction(IR_MBIST_RUN);
+    bist_busy_at(first, first + BIST_CYCLES - BIST_MARGIN, 1'b1, "run 1");
+    bist_busy_at(first, first + BIST_CYCLES + BIST_INSIDE, 1'b1, "held run");
+    mbist_expect_running("held run");
+    bist_end(first, 2, "run 1 and the held run");
+    mbist_expect_result(14'h0, -1, 8'h0, "held run");
+    expect_no_more_runs("held run");
+  endtask
+
+  // part repair_mode: a held run takes MBIST_MODE as it stood at the
+  // MBIST_RUN update that requested it, or at the latest update that joined
+  // the request, and not an MBIST_MODE written while the run waits
+  task automatic test_repair_mode();
+    longint first;
+    longint held;
+    longint updated;
+    power_up();
+    set_phase("MBIST_MODE of a held run", 100000.0);
+    mbist_set_mode(MODE_CLEAN);
+    tap_instruction(IR_MBIST_RUN);
+    first = update_cycle();
+    wait_status(BIST_BUSY, BIST_BUSY, 30, "run 1 granted");
+
+    // BYPASS first, so that this MBIST_RUN raises the request in any release
+    tap_instruction(IR_BYPASS);
+    tap_instruction(IR_MBIST_RUN);
+    held = update_cycle();
+    mbist_mode_before(first + BIST_CYCLES, MODE_MACRO4, updated);
+    note($sformatf("MBIST_MODE updated %0d clk cycles after the held MBIST_RUN, %0d before run 1 ends",
+                   updated - held, first + BIST_CYCLES - updated));
+    if (updated <= held || updated >= first + BIST_CYCLES)
+      fail("MBIST_MODE update missed its place between the held request and the end of run 1");
+    bist_busy_at(first, first + BIST_CYCLES + BIST_INSIDE, 1'b1, "held run");
+    mbist_expect_running("held run");
+    bist_end(first, 2, "run 1 and the held run");
+    mbist_expect_result(14'h0, -1, 8'h0, "held run, MBIST_MODE clean at its MBIST_RUN update");
+    mbist_run(14'(1) << 4, 4, 8'd12, "run requested after the MBIST_MODE update");
+
+    // a request joined by a later MBIST_RUN update takes the mode of that update
+    set_phase("MBIST_MODE of a joined request", 100000.0);
+    tap_instruction(IR_MBIST_RUN);
+    first = update_cycle();
+    wait_status(BIST_BUSY, BIST_BUSY, 30, "run 4 granted");
+    tap_instruction(IR_BYPASS);
+    tap_instruction(IR_MBIST_RUN);
+    mbist_set_mode(MODE_MACRO11);
+    tap_instruction(IR_MBIST_RUN);
+    held = update_cycle();
+    mbist_mode_before(first + BIST_CYCLES, MODE_CLEAN, updated);
+    if (updated <= held || updated >= first + BIST_CYCLES)
+      fail("MBIST_MODE update missed its place between the joined request and the end of run 4");
+    bist_busy_at(first, first + BIST_CYCLES + BIST_INSIDE, 1'b1, "joined run");
+    mbist_expect_running("joined run");
+    bist_end(first, 2, "run 4 and the joined run");
+    mbist_expect_result(14'(1) << 11, 11, 8'h35, "joined run, macro 11 at the joining MBIST_RUN update");
+    expect_no_more_runs("joined run");
+  endtask
+
+  // part repair_reset: an MBIST_RUN update while rst_n is applied starts a
+  // run when the reset ends, with MBIST_MODE as it stood at that update,
+  // although MBIST_MODE and another instruction follow before the release
+  task automatic test_repair_reset();
+    longint released;
+    power_up();
+    set_phase("MBIST_RUN during rst_n", 100000.0);
+    mbist_set_mode(MODE_MACRO11);
+
+    @(negedge clk);
+    core_reset_assert();
+    wait_clk(CORE_RESET_CYCLES);
+    tap_instruction(IR_MBIST_RUN);
+    mbist_set_mode(MODE_MACRO4);
+    tap_instruction(IR_MBIST_STATUS);
+    expect_status(BIST_BUSY, 32'h0, "no BIST while rst_n is applied");
+    @(negedge clk);
+    rst_n = 1'b1;
+    released = clk_cycle;
+
+    wait_status(BIST_BUSY, BIST_BUSY, 30, "run after rst_n");
+    mbist_expect_running("run after rst_n");
+    bist_end(released, 1, "run after rst_n");
+    mbist_expect_result(14'(1) << 11, 11, 8'h35, "run after rst_n, macro 11 at its MBIST_RUN update");
+    expect_status(BUSY | BIST_BUSY | COUPLING_STALE, COUPLING_STALE, "STATUS after the run");
+    expect_no_more_runs("run after rst_n");
+  endtask
+
+  // part reset_copy: reg_rst_n alone while clk is stopped. The status copy
+  // is refreshed by a handshake with the core, which cannot answer without
+  // clk edges, so STATUS must read with coupling_stale set and the sticky
+  // bits clear, and the cycle counters must read zero, although the core
+  // holds a loaded coupling memory and the counters of the estimate the run
+  // has just made. When clk runs again, the first snapshots must bring back
+  // the core's state and counters without setting done. The part follows
+  // a run that ends idle after an estimate, with the coupling memory loaded.
+  task automatic test_reset_copy();
+    logic [9:0]  counter_addr [3];
+    logic [31:0] counter_value [3];
+    logic [31:0] status;
+    counter_addr[0] = ADDR_LOAD_CYCLES;
+    counter_addr[1] = ADDR_ACCUM_CYCLES;
+    counter_addr[2] = ADDR_SOLVE_CYCLES;
+    set_phase("status copy across reg_rst_n with clk stopped", 20000.0);
+    monitor_req = reg_req;
+    monitor_ack = reg_ack;
+    link_prev_valid = dfe_coef_valid;
+    link_prev_ready = dfe_coef_ready;
+    checks_on = 1'b1;
+    reg_latency_check = 1'b1;
+
+    status_read(status);
+    if ((status & (BUSY | BIST_BUSY | COUPLING_STALE)) != 0)
+      fail($sformatf("STATUS 0x%08h before the reset: the part needs an idle core with the coupling memory loaded",
+                     status));
+    for (int i = 0; i < 3; i++) begin
+      reg_read32(counter_addr[i], counter_value[i]);
+      if (counter_value[i] == 0)
+        fail($sformatf("register 0x%03h reads zero before the reset: the part needs a run that ends after an estimate",
+                       counter_addr[i]));
+    end
+
+    stop_scan_clocks();
+    reg_reset(REG_RESET_CYCLES);
+    for (int pass = 0; pass < 2; pass++) begin
+      string when;
+      when = (pass == 0) ? "after reg_rst_n with clk stopped" : "30 reg_clk cycles later, clk still stopped";
+      status_read(status);
+      if ((status & (COUPLING_STALE | STICKY)) !== COUPLING_STALE)
+        fail($sformatf("STATUS 0x%08h %s, expected coupling_stale set and the sticky bits clear", status, when));
+      for (int i = 0; i < 3; i++)
+        reg_expect(counter_addr[i], 32'h0, '1, {"cycle counter ", when});
+      wait_reg(30);
+    end
+
+    @(posedge reg_clk);
+    scan_clocks_stopped = 1'b0;
+    expect_status(BUSY | BIST_BUSY | COUPLING_STALE | STICKY, 32'h0, "STATUS once clk runs again");
+    for (int i = 0; i < 3; i++)
+      reg_expect(counter_addr[i], counter_value[i], '1, "cycle counter once clk runs again");
+    reg_expect(ADDR_STATUS, 32'h0, STICKY, "sticky bits after the first snapshots");
+  endtask
+
+  // a part named by +part, after the run's own test
+  task automatic run_part(input string name);
+    case (name)
+      "repair_rerun":  test_repair_rerun();
+      "repair_held":   test_repair_held();
+      "repair_mode":   test_repair_mode();
+      "repair_reset":  test_repair_reset();
+      "reset_copy":    test_reset_copy();
+      default:         fail({"unknown test ", name});
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   initial begin
@@ -3762,6 +4063,27 @@
       "abort_collisions": test_abort_collisions();
       default:       fail({"unknown test ", test_name});
     endcase
+
+    // a run may add parts after its own test, named in a list separated by commas
+    if ($value$plusargs("part=%s", part_list)) begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= part_list.len(); i++) begin
+        if (i < part_list.len() && part_list[i] != ",")
+          continue;
+        part_name = part_list.substr(from, i - 1);
+        from = i + 1;
+        wait_clk(20);
+        checks_on = 1'b0;
+        tap_checks_on = 1'b0;
+        reg_latency_check = 1'b0;
+        clear_run_state();
+        note({"part ", part_name});
+        part_from = clk_cycle;
+        run_part(part_name);
+        note($sformatf("part %s: %0d clk cycles", part_name, clk_cycle - part_from));
+      end
+    end
     wait_clk(20);
     finish_run();
   end
--- a/design.json
+++ b/design.json
@@ -78,14 +78,14 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=single",
-      "+test=cases",
+      "+test=single +part=reset_copy",
+      "+test=cases +part=repair_held",
       "+test=counts",
       "+test=link",
       "+test=resets",
-      "+test=collisions",
+      "+test=collisions +part=repair_mode,repair_reset",
       "+test=arbiter",
-      "+test=tap",
+      "+test=tap +part=repair_rerun",
       "+test=scan",
       "+test=shift_power +period_ns=10",
       "+test=abort"
