--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,6 +104,71 @@ The parts are kept as runs of their own (``+test=abort_phases`` and so on)
 for debugging. Together they count as one run, because the sign-off's
 design check allows at most 12 bench runs.
 
+Runs of estimates
+-----------------
+
+Release 1.4 adds the REPEAT field of COMMAND. With twelve runs already
+listed, its tests are parts that a listed run performs after its own test,
+chosen with ``+part=NAME``. A part starts as the abort parts do, with the
+checks off, the bench's run state cleared and its own power-up, so the run's
+own test is unchanged and still passes alone. Each part is also a run of its
+own (``+test=repeat_single`` and so on). We put them behind the short runs,
+so that no listed run takes much longer than the abort run at gate level.
+
++---------------+-------------+--------------------------------------------+
+| part          | after run   | what it does                               |
++===============+=============+============================================+
+| repeat_single | single      | STARTs refused with REPEAT bits set (bad   |
+|               |             | counts, and coupling_stale set); REPEAT 1  |
+|               |             | with the first 72nd word held 300 cycles   |
+|               |             | and ready low after it; REPEAT 2 with      |
+|               |             | COMMAND bits 30:8 and 3 set, LOADING       |
+|               |             | rewritten and STARTs refused during the    |
+|               |             | run, no fourth estimate, and an abort      |
+|               |             | after the run that changes nothing         |
++---------------+-------------+--------------------------------------------+
+| repeat_counts | counts      | REPEAT 1 at four captures; LOAD_CYCLES of  |
+|               |             | the second estimate's first two captures,  |
+|               |             | SOLVE_CYCLES held until its solve          |
++---------------+-------------+--------------------------------------------+
+| repeat_link   | link        | REPEAT 2 at four captures with changing    |
+|               |             | ready patterns, ready held low across each |
+|               |             | boundary                                   |
++---------------+-------------+--------------------------------------------+
+| repeat_resets | resets      | ``rst_n`` acting one and two edges after   |
+|               |             | the 72nd word (in the gap) and in the      |
+|               |             | second estimate, each with a COUPLING      |
+|               |             | write in the first cycle after it;         |
+|               |             | ``reg_rst_n`` alone in the second estimate |
+|               |             | and over the second boundary, with an ID   |
+|               |             | read right after each                      |
++---------------+-------------+--------------------------------------------+
+| repeat_aborts | arbiter     | an abort in each phase of the second       |
+|               |             | estimate of REPEAT 2 (waiting for or       |
+|               |             | taking the capture, accumulating, solving, |
+|               |             | first word on offer, mid-frame), with      |
+|               |             | done of the first estimate cleared or kept |
++---------------+-------------+--------------------------------------------+
+| repeat_gap    | scan        | an abort swept against the first 72nd word |
+|               |             | of REPEAT 1; then REPEAT 12 with a START,  |
+|               |             | COUPLING writes and a read in its gaps at  |
+|               |             | the offsets where the abort met the gap,   |
+|               |             | and MBIST_RUN taking effect zero to three  |
+|               |             | cycles before the 72nd word                |
++---------------+-------------+--------------------------------------------+
+| repeat_long   | (not        | REPEAT 15 at one capture, sixteen          |
+|               | listed)     | estimates; run on RTL only                 |
++---------------+-------------+--------------------------------------------+
+
+Every estimate of a run is checked word for word against the reference
+model's vectors in ``tests/repeat``, with STATUS after each frame (done,
+busy until the last estimate, and that estimate's singular bits), done
+cleared in between, and the counters of the last estimate after the run.
+Busy is read continuously across each boundary that a part does not use
+for a request. The parts run on LOADING 0 or 16 and take their captures
+from one pool in order, so that each estimate sees its own data and a
+resampled LOADING or a stale capture changes the words.
+
 Every run also checks the port rules continuously: the four-phase register
 handshake, held read data and word order on the coefficient link, outputs
 that change only at their clock's edge (``tdo`` at the falling edge of
@@ -127,6 +192,22 @@ are sent until 100 cycles before the accumulation's nominal end. A design
 that arms later than that takes the wrong beats and fails on its
 coefficients.
 
+Within a run, the bench holds each 72nd word with ready low until a
+chosen cycle, so it knows the edge at which the word is taken. The next
+estimate's first beat is placed on the third rising edge after that one,
+and a junk beat is sent on every edge before it, so a capture armed one
+cycle early or late takes a wrong sample 0. Its other captures follow the
+rule above.
+
+The abort swept against a boundary has three legal outcomes: the first
+estimate aborted (its 72nd word not taken), the run ended in the gap (done
+set, aborted clear) or the second estimate aborted (done and aborted set).
+The sweep must show all three, in that order as the word moves earlier. A
+request that reaches the core in the gap cannot be told from one just
+before or after it at the ports, since all are refused, so the START and
+COUPLING requests use the offsets at which the abort met the gap and one
+on each side.
+
 An abort may withdraw the word on offer between its request and its
 acknowledge, and no word may be offered after the acknowledge. The bench's
 DFE then keeps the unfinished frame's count and drops it at the next
--- a/tb/dpde_tb.sv
+++ b/tb/dpde_tb.sv
@@ -80,6 +80,7 @@ module dpde_tb;
   localparam int READY_MIXED  = 6;
 
   localparam int ACCUM_NOMINAL = PAS * SAMPLES * SLOT_CYCLES;
+  localparam int RUN_POOL = 16;
   localparam int ARM_MARGIN = 400;
   localparam int ACCUM_SLACK = 32;
   localparam real TCK_PERIOD_NS = 20.0;
@@ -92,6 +93,7 @@ module dpde_tb;
 
   // run settings
   string   test_name;
+  string   part_name;
   int      seed;
   real     period_ns;
   real     reg_period_ns;
@@ -244,7 +246,7 @@ module dpde_tb;
 
   logic [32:0]  case_config [2];
   logic [32:0]  case_coupling [COUPLING_WORDS];
-  logic [512:0] case_capture [4 * SAMPLES];
+  logic [512:0] case_capture [RUN_POOL * SAMPLES];
   logic [32:0]  case_coef [COEF_WORDS];
   logic [8:0]   case_singular [1];
   int           case_count;
@@ -588,6 +590,8 @@ module dpde_tb;
   bit      dfe_quiet;
   longint  first_beat_at;
   longint  last_beat_at;
+  int      capture_base;
+  bit      junk_dense;
 
   always @(negedge clk) begin
     logic        beat;
@@ -618,7 +622,7 @@ module dpde_tb;
 
     if (beat && stream_capture_id >= 0) begin
       dfe_cap_valid = 1'b1;
-      dfe_cap_data = case_capture[SAMPLES * stream_capture_id + stream_beat][511:0];
+      dfe_cap_data = case_capture[SAMPLES * (capture_base + stream_capture_id) + stream_beat][511:0];
       if (stream_beat == 0)
         beat_first_cycle[stream_capture_id] = clk_cycle;
       stream_beat++;
@@ -632,7 +636,7 @@ module dpde_tb;
       dfe_cap_valid = 1'b0;
       dfe_cap_data = '0;
     end else begin
-      dfe_cap_valid = beat && junk_on;
+      dfe_cap_valid = (beat || (junk_dense && held && stream_beat == 0)) && junk_on;
       dfe_cap_data = {16{noise}};
     end
   end
@@ -3615,6 +3619,8 @@ module dpde_tb;
     valid_first_cycle = 0;
     first_beat_at = -1;
     last_beat_at = -1;
+    capture_base = 0;
+    junk_dense = 1'b0;
     abort_in_flight = 1'b0;
     abort_answer_seen = 1'b0;
     abort_req_cycle = 0;
@@ -3666,6 +3672,921 @@ module dpde_tb;
     test_abort_collisions();
   endtask
 
+  // ---------------------------------------------------------------------
+  // runs of estimates: a START with REPEAT N runs N + 1 estimates
+
+  localparam int GAP_HOLD = 300;
+  localparam int WATCH_READS = 8;
+
+  logic [32:0] run_config [3];
+  logic [32:0] run_coef [RUN_POOL * COEF_WORDS];
+  logic [8:0]  run_singular [RUN_POOL];
+  int          run_repeat;
+  int          run_first;
+  int          run_index;
+  int          run_frames_before;
+  longint      boundary_cycle;
+  longint      arm_release;
+
+  function automatic logic [31:0] run_command(input int count, input int repeats);
+    return (32'(repeats) << 4) | 32'(count);
+  endfunction
+
+  // the pool of captures that a run takes in order, from tests/repeat
+  task automatic load_run_pool();
+    string folder;
+    folder = "tests/repeat/";
+    case_name = "repeat";
+    for (int i = 0; i < 3; i++)
+      run_config[i] = {1'b1, 32'h0};
+    for (int i = 0; i < COUPLING_WORDS; i++)
+      case_coupling[i] = {1'b1, 32'h0};
+    for (int i = 0; i < RUN_POOL * SAMPLES; i++)
+      case_capture[i] = {1'b1, 512'h0};
+    require_file({folder, "config.hex"});
+    require_file({folder, "coupling.hex"});
+    if (error_count != 0)
+      finish_run();
+    $readmemh({folder, "config.hex"}, run_config);
+    $readmemh({folder, "coupling.hex"}, case_coupling);
+    if (run_config[0][32] || run_config[2][32] || run_config[0][31:0] != 32'(RUN_POOL))
+      fail({"bad config.hex in ", folder});
+    for (int c = 0; c < RUN_POOL; c++) begin
+      string path;
+      path = $sformatf("%scapture%0d.hex", folder, c);
+      require_file(path);
+      if (error_count != 0)
+        finish_run();
+      $readmemh(path, case_capture, SAMPLES * c, SAMPLES * c + SAMPLES - 1);
+    end
+    for (int i = 0; i < COUPLING_WORDS; i++)
+      if (case_coupling[i][32]) begin
+        fail({"short coupling.hex in ", folder});
+        break;
+      end
+    for (int i = 0; i < RUN_POOL * SAMPLES; i++)
+      if (case_capture[i][512]) begin
+        fail({"short capture file in ", folder});
+        break;
+      end
+    if (error_count != 0)
+      finish_run();
+  endtask
+
+  // words and singular bits of each estimate of the pool at one count and LOADING
+  task automatic select_run(input int count, input int loading_index);
+    string prefix;
+    string suffix;
+    prefix = "tests/repeat/";
+    suffix = $sformatf("c%0d_l%0d.hex", count, loading_index);
+    for (int i = 0; i < RUN_POOL * COEF_WORDS; i++)
+      run_coef[i] = {1'b1, 32'h0};
+    for (int i = 0; i < RUN_POOL; i++)
+      run_singular[i] = 9'h100;
+    require_file({prefix, "coef_", suffix});
+    require_file({prefix, "singular_", suffix});
+    if (error_count != 0)
+      finish_run();
+    $readmemh({prefix, "coef_", suffix}, run_coef);
+    $readmemh({prefix, "singular_", suffix}, run_singular);
+    for (int i = 0; i < RUN_POOL / count * COEF_WORDS; i++)
+      if (run_coef[i][32]) begin
+        fail({"short coef_", suffix});
+        break;
+      end
+    for (int i = 0; i < RUN_POOL / count; i++)
+      if (run_singular[i][8]) begin
+        fail({"short singular_", suffix});
+        break;
+      end
+    if (error_count != 0)
+      finish_run();
+    case_count = count;
+    case_loading = run_config[1 + loading_index][31:0];
+    note($sformatf("runs of %0d captures at LOADING %0d", count, case_loading));
+  endtask
+
+  function automatic void expect_run_estimate(input int estimate);
+    for (int i = 0; i < COEF_WORDS; i++)
+      expect_coef[i] = run_coef[COEF_WORDS * estimate + i][31:0];
+  endfunction
+
+  // START of a run at estimate 'first' of the pool; every 72nd word waits
+  // for the bench to release it
+  task automatic start_run(input logic [31:0] command, input int first);
+    if (int'(command[2:0]) != case_count)
+      fail($sformatf("COMMAND 0x%08h does not match the selected count %0d", command, case_count));
+    run_first = first;
+    run_index = 0;
+    run_frames_before = frames_done;
+    run_repeat = int'(command[7:4]);
+    capture_base = first * case_count;
+    ready_release_at = HOLD_CYCLES;
+    junk_on = 1'b0;
+    stream_abort = 1'b0;
+    captures_sent = 0;
+    valid_seen = 1'b0;
+    expect_run_estimate(first);
+    wait_clk(4);
+    link_idle_expected = 1'b0;
+    frame_open = 1'b1;
+    // an unfinished frame is dropped here rather than at the next first word,
+    // because the 72nd word's release counts words from this frame
+    frame_abandoned = 1'b0;
+    word_index = 0;
+    reg_write32(ADDR_COMMAND, command);
+    command_req_cycle = reg_req_cycle;
+    command_ack_cycle = reg_ack_cycle;
+    fork
+      stream_captures(case_count);
+    join_none
+    wait_status(BUSY | START_REFUSED, BUSY, 30, "run accepted");
+  endtask
+
+  task automatic allow_estimate(input string what);
+    set_phase(what, (case_count * (ACCUM_NOMINAL + 3000) + 150000) * period_ns);
+  endtask
+
+  // the running estimate's 72nd word on offer, at a falling clk edge
+  task automatic wait_last_word();
+    wait (word_index == COEF_WORDS - 1 && frame_open && !frame_abandoned);
+    do
+      @(negedge clk);
+    while (dfe_coef_valid !== 1'b1);
+  endtask
+
+  // captures 1 and on of an estimate that a boundary started
+  task automatic stream_rest();
+    wait (stream_capture_id < 0);
+    for (int c = 1; c < case_count; c++) begin
+      junk_on = 1'b1;
+      wait (clk_cycle >= beat_last_cycle[c - 1] + ACCUM_NOMINAL - 100);
+      junk_on = 1'b0;
+      wait (clk_cycle >= beat_last_cycle[c - 1] + ACCUM_NOMINAL + ARM_MARGIN);
+      if (!stream_abort) begin
+        stream_beat = 0;
+        stream_capture_id = c;
+        wait (stream_capture_id < 0);
+      end
+    end
+    junk_on = 1'b1;
+  endtask
+
+  // the next estimate's frame is due from the 72nd word on
+  task automatic complete_boundary(input int frames_before);
+    wait (frames_done != frames_before);
+    if (frame_end_cycle != boundary_cycle)
+      fail($sformatf("72nd word taken after cycle %0d, released at %0d", frame_end_cycle, boundary_cycle));
+    ready_release_at = HOLD_CYCLES;
+    if (run_index < run_repeat) begin
+      run_index++;
+      arm_release = boundary_cycle;
+      expect_run_estimate(run_first + run_index);
+      captures_sent = 0;
+      valid_seen = 1'b0;
+      frame_open = 1'b1;
+      link_idle_expected = 1'b0;
+      stream_rest();
+    end
+  endtask
+
+  // The 72nd word is taken at the clk edge after the falling edge of cycle
+  // 'release_cycle'. The next estimate's first capture is queued for the
+  // third edge after that one, with a junk beat on every edge before it, so
+  // a capture armed early or late takes a wrong beat as sample 0.
+  task automatic arm_boundary(input longint release_cycle, input bit hold_capture, input bit follow);
+    int frames_before;
+    frames_before = frames_done;
+    boundary_cycle = release_cycle;
+    ready_release_at = release_cycle;
+    if (run_index < run_repeat) begin
+      capture_base = (run_first + run_index + 1) * case_count;
+      // a held capture leaves the DFE silent, so that the armed unit waits
+      first_beat_at = hold_capture ? HOLD_CYCLES : release_cycle + 3;
+      junk_on = !hold_capture;
+      junk_dense = !hold_capture;
+      stream_abort = 1'b0;
+      stream_beat = 0;
+      stream_capture_id = 0;
+    end
+    if (follow)
+      fork
+        complete_boundary(frames_before);
+      join_none
+  endtask
+
+  // the 72nd word held 'hold' cycles, then taken; with 'watch', STATUS is
+  // read from then until well after the word, and busy must stay high
+  task automatic cross_boundary(input string what, input int hold, input bit watch);
+    int          frames_before;
+    int          reads;
+    logic [31:0] status;
+    bit          last;
+    allow_estimate({what, ": waiting for the 72nd word"});
+    wait_last_word();
+    set_phase({what, ": boundary"}, 40000.0 + hold * period_ns);
+    frames_before = frames_done;
+    last = run_index == run_repeat;
+    arm_boundary(clk_cycle + hold, 1'b0, 1'b1);
+    reads = 0;
+    // busy falls after the last estimate, which check_run_frame checks
+    while (watch && !last && (frames_done == frames_before || reads < WATCH_READS)) begin
+      status_read(status);
+      if (status[0] !== 1'b1)
+        fail($sformatf("%s: STATUS 0x%08h with busy low around the 72nd word of estimate %0d",
+                       what, status, run_index));
+      if (frames_done != frames_before)
+        reads++;
+    end
+    wait (frames_done != frames_before);
+  endtask
+
+  // STATUS after estimate 'index' of the run: done, busy until the last, its singular bits
+  task automatic check_run_frame(input string what, input int index);
+    logic [31:0] status;
+    bit          last;
+    last = index == run_repeat;
+    set_phase($sformatf("%s: after estimate %0d", what, index), 20000.0);
+    wait_status(DONE, DONE, STATUS_DELAY, $sformatf("%s: done after estimate %0d", what, index));
+    if (last)
+      wait_status(BUSY, 32'h0, STATUS_DELAY, $sformatf("%s: busy falls after the last estimate", what));
+    status_read(status);
+    if (status[0] !== !last)
+      fail($sformatf("%s: STATUS 0x%08h after estimate %0d of %0d", what, status, index, run_repeat + 1));
+    if (status[15:8] !== run_singular[run_first + index][7:0])
+      fail($sformatf("%s: singular 0x%02h after estimate %0d, expected 0x%02h", what, status[15:8], index,
+                     run_singular[run_first + index][7:0]));
+    if ((status & (ACCESS_ERROR | START_REFUSED | ABORTED | BIST_BUSY | COUPLING_STALE)) != 0)
+      fail($sformatf("%s: STATUS 0x%08h after estimate %0d", what, status, index));
+  endtask
+
+  task automatic clear_done(input string what);
+    reg_write32(ADDR_STATUS, DONE);
+    expect_status(DONE, 32'h0, {what, ": done cleared"});
+  endtask
+
+  // LOAD_CYCLES of a capture armed at a boundary: from the second edge
+  // after the 72nd word to the write of the capture's last beat
+  task automatic check_boundary_load(input string what, input longint release_cycle);
+    logic [31:0] load;
+    longint      span;
+    wait (captures_sent >= 1);
+    wait_reg(STATUS_DELAY);
+    reg_read32(ADDR_LOAD_CYCLES, load);
+    span = beat_last_cycle[0] - release_cycle - 1;
+    if (longint'(load) < span || longint'(load) > span + 3)
+      fail($sformatf("%s: LOAD_CYCLES %0d, the capture armed at the boundary took %0d cycles to its last beat",
+                     what, load, span));
+  endtask
+
+  // counters after the last estimate: its own accumulation, solve and load
+  task automatic check_run_counters(input string what);
+    logic [31:0] accum;
+    logic [31:0] solve_time;
+    logic [31:0] load;
+    check_counters(case_count, accum, solve_time);
+    reg_read32(ADDR_LOAD_CYCLES, load);
+    if (case_count == 1) begin
+      if (run_repeat > 0 && (longint'(load) < beat_last_cycle[0] - arm_release - 1 ||
+                             longint'(load) > beat_last_cycle[0] - arm_release + 2))
+        fail($sformatf("%s: LOAD_CYCLES %0d after the run, the last capture took %0d cycles from its boundary",
+                       what, load, beat_last_cycle[0] - arm_release - 1));
+    end else begin
+      if (load < beat_last_cycle[case_count - 1] - beat_first_cycle[case_count - 1] ||
+          longint'(load) > beat_last_cycle[case_count - 1] - beat_last_cycle[case_count - 2] - ACCUM_NOMINAL + SLOT_CYCLES)
+        fail($sformatf("%s: LOAD_CYCLES %0d after the run, outside the last capture's load", what, load));
+    end
+    note($sformatf("%s: last estimate load %0d, accumulation %0d, solve and return %0d cycles",
+                   what, load, accum, solve_time));
+  endtask
+
+  // a whole run, each 72nd word held 'hold' cycles with STATUS read across
+  // the boundary, and done cleared after every estimate
+  task automatic run_through(input string what, input int hold);
+    for (int index = run_index; index <= run_repeat; index++) begin
+      cross_boundary(what, hold, 1'b1);
+      check_run_frame(what, index);
+      clear_done(what);
+    end
+    check_run_counters(what);
+  endtask
+
+  // a START refused while a run is busy, whatever its REPEAT
+  task automatic refuse_in_run(input string what, input logic [31:0] command);
+    reg_write32(ADDR_COMMAND, command);
+    expect_status(BUSY | START_REFUSED, BUSY | START_REFUSED,
+                  $sformatf("%s: START 0x%08h while the run is busy", what, command));
+    reg_write32(ADDR_STATUS, START_REFUSED);
+    expect_status(START_REFUSED, 32'h0, {what, ": start_refused cleared"});
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: REPEAT 1 and 2 at one capture, and the START rules
+
+  task automatic test_repeat_single();
+    logic [31:0] value;
+    logic [31:0] held_solve;
+    power_up();
+    load_run_pool();
+    select_run(1, 0);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+
+    // REPEAT does not decide whether a START is taken
+    set_phase("REPEAT on refused STARTs", 40000.0);
+    reg_write32(ADDR_COMMAND, run_command(1, 15));
+    expect_status(BUSY | START_REFUSED | COUPLING_STALE, START_REFUSED | COUPLING_STALE,
+                  "START with REPEAT 15 and coupling_stale set");
+    reg_write32(ADDR_STATUS, START_REFUSED);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] command;
+      command = run_command((i == 0) ? 0 : 4 + i, (i == 0) ? 15 : 1 << i);
+      reg_write32(ADDR_COMMAND, command);
+      if (reg_ack_wait < reg_local_wait_min || reg_ack_wait > reg_local_wait_max)
+        fail($sformatf("START 0x%08h with a bad count acknowledged after %0d reg_clk cycles",
+                       command, reg_ack_wait));
+      expect_status(BUSY | START_REFUSED | DONE, START_REFUSED, $sformatf("START 0x%08h", command));
+      reg_write32(ADDR_STATUS, START_REFUSED);
+    end
+    clear_sticky();
+
+    // REPEAT 1: the first estimate's 72nd word held with ready low, and
+    // ready low again after it while the second capture arms
+    set_phase("REPEAT 1", 20000.0);
+    start_run(run_command(1, 1), 0);
+    check_first_load(value);
+    ready_mode = READY_RANDOM;
+    allow_estimate("REPEAT 1");
+    wait (word_index == COEF_WORDS - 1);
+    ready_mode = READY_LOW;
+    cross_boundary("REPEAT 1", GAP_HOLD, 1'b1);
+    check_run_frame("REPEAT 1", 0);
+    ready_mode = READY_RANDOM;
+    check_irq("done after the first estimate");
+    if (reg_irq !== 1'b1)
+      fail("reg_irq low after the first estimate of a run with IRQ_ENABLE bit 0");
+    clear_done("REPEAT 1");
+    check_irq("done cleared during the run");
+    reg_read32(ADDR_SOLVE_CYCLES, held_solve);
+    check_boundary_load("REPEAT 1, second estimate", boundary_cycle);
+    reg_expect(ADDR_SOLVE_CYCLES, held_solve, '1, "SOLVE_CYCLES held while the next estimate loads");
+    run_through("REPEAT 1", 1 + random_below(40));
+    check_irq("done after the run");
+
+    // REPEAT 2 with bits 30:8 and 3 set, LOADING rewritten and STARTs refused during the run
+    select_run(1, 1);
+    set_phase("REPEAT 2", 20000.0);
+    reg_write32(ADDR_LOADING, case_loading);
+    clear_sticky();
+    start_run(32'h5A5A_5A00 | 32'h8 | run_command(1, 2), 2);
+    wait (captures_sent >= 1);
+    reg_write32(ADDR_LOADING, run_config[1][31:0]);
+    refuse_in_run("REPEAT 2", run_command(1, 0));
+    refuse_in_run("REPEAT 2", run_command(4, 15));
+    run_through("REPEAT 2", 1 + random_below(8));
+    reg_expect(ADDR_LOADING, run_config[1][31:0], '1, "LOADING written during the run");
+    for (int i = 0; i < 4; i++) begin
+      wait_reg(20);
+      expect_status(BUSY, 32'h0, "no fourth estimate after REPEAT 2");
+    end
+
+    // an abort after the last estimate's 72nd word changes nothing
+    abort_no_effect("after the last estimate of a run", ABORT | run_command(1, 2));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: REPEAT 1 at four captures
+
+  task automatic test_repeat_counts();
+    logic [31:0] solve_before;
+    logic [31:0] load;
+    power_up();
+    load_run_pool();
+    select_run(4, 1);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+    clear_sticky();
+    ready_mode = READY_RANDOM;
+
+    set_phase("REPEAT 1 at four captures", 20000.0);
+    start_run(run_command(4, 1), 0);
+    check_first_load(load);
+    cross_boundary("REPEAT 1 at four captures", 1 + random_below(20), 1'b1);
+    check_run_frame("REPEAT 1 at four captures", 0);
+    reg_read32(ADDR_SOLVE_CYCLES, solve_before);
+    check_boundary_load("REPEAT 1 at four captures, second estimate", boundary_cycle);
+    clear_done("REPEAT 1 at four captures");
+
+    // the counters restart with each phase of the second estimate
+    allow_estimate("REPEAT 1 at four captures");
+    wait (captures_sent >= 2);
+    wait_reg(STATUS_DELAY);
+    reg_expect(ADDR_SOLVE_CYCLES, solve_before, '1, "SOLVE_CYCLES held through the second estimate's accumulation");
+    reg_read32(ADDR_LOAD_CYCLES, load);
+    if (load < beat_last_cycle[1] - beat_first_cycle[1] ||
+        longint'(load) > beat_last_cycle[1] - beat_last_cycle[0] - ACCUM_NOMINAL + SLOT_CYCLES)
+      fail($sformatf("LOAD_CYCLES %0d of the second estimate's second capture", load));
+    run_through("REPEAT 1 at four captures", 1 + random_below(20));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: REPEAT 2 at four captures, ready held low across each boundary
+
+  task automatic test_repeat_link();
+    power_up();
+    load_run_pool();
+    select_run(4, 0);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+    clear_sticky();
+    ready_mode = READY_MIXED;
+
+    set_phase("REPEAT 2 at four captures", 20000.0);
+    start_run(run_command(4, 2), 1);
+    for (int index = 0; index <= run_repeat; index++) begin
+      allow_estimate("REPEAT 2 at four captures");
+      wait (word_index == COEF_WORDS - 1);
+      ready_mode = READY_LOW;
+      cross_boundary("REPEAT 2 at four captures", (index == run_repeat) ? 2 * GAP_HOLD : GAP_HOLD, 1'b1);
+      check_run_frame("REPEAT 2 at four captures", index);
+      clear_done("REPEAT 2 at four captures");
+      ready_mode = READY_MIXED;
+    end
+    check_run_counters("REPEAT 2 at four captures");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // RTL only: REPEAT 15, sixteen estimates of one capture
+
+  task automatic test_repeat_long();
+    power_up();
+    load_run_pool();
+    select_run(1, 0);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+    clear_sticky();
+    ready_mode = READY_RANDOM;
+    set_phase("REPEAT 15", 20000.0);
+    start_run(run_command(1, 15), 0);
+    run_through("REPEAT 15", 1 + random_below(30));
+    if (frames_done - run_frames_before != 16)
+      fail($sformatf("%0d frames in a run of REPEAT 15", frames_done - run_frames_before));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: rst_n in the gap and in a second estimate, reg_rst_n alone during a run
+
+  // rst_n falls lead_ns before the clk edge that ends cycle 'cycle'
+  task automatic core_reset_at(input longint cycle, input real lead_ns);
+    wait (clk_cycle == cycle);
+    #(clk_rise_time + period_ns - lead_ns - $realtime);
+    core_reset_assert();
+    #(CORE_RESET_CYCLES * period_ns);
+    rst_n = 1'b1;
+  endtask
+
+  // after rst_n: a COUPLING write in the first cycle the port takes one, then idle and stale
+  task automatic after_run_reset(input string what, input bit done_kept);
+    logic [31:0] status;
+    wait_core_release();
+    reg_write32(ADDR_COUPLING + 10'd5, ~case_coupling[5][31:0]);
+    check_coupling_word(5, ~case_coupling[5][31:0], {what, ": write right after rst_n"});
+    reg_write32(ADDR_COUPLING + 10'd5, case_coupling[5][31:0]);
+    expect_status(BUSY | ACCESS_ERROR | START_REFUSED | ABORTED | COUPLING_STALE, COUPLING_STALE,
+                  {what, ": the run ended"});
+    status_read(status);
+    if (done_kept && !status[1])
+      fail($sformatf("%s: STATUS 0x%08h, done of the first estimate lost", what, status));
+    for (int i = 0; i < 3; i++) begin
+      wait_reg(20);
+      expect_status(BUSY, 32'h0, {what, ": no estimate after rst_n"});
+    end
+    note($sformatf("%s: done %b after rst_n", what, status[1]));
+    load_coupling();
+  endtask
+
+  task automatic test_repeat_resets();
+    logic [31:0] status;
+    longint      release_cycle;
+    power_up();
+    load_run_pool();
+    select_run(1, 1);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+    ready_mode = READY_RANDOM;
+
+    // rst_n acting one and two edges after the 72nd word, in the gap
+    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
+      string what;
+      what = $sformatf("rst_n acting %0d edges after the 72nd word", edge_after);
+      set_phase(what, 20000.0);
+      clear_sticky();
+      start_run(run_command(1, 1), 3 + edge_after);
+      allow_estimate(what);
+      wait_last_word();
+      release_cycle = clk_cycle + 10;
+      arm_boundary(release_cycle, 1'b0, 1'b1);
+      // valid falls at the third edge after rst_n falls
+      core_reset_at(release_cycle - 2 + edge_after, 0.3 * period_ns);
+      if (frame_end_cycle != release_cycle)
+        fail($sformatf("%s: 72nd word taken after cycle %0d, released at %0d", what, frame_end_cycle, release_cycle));
+      after_run_reset(what, 1'b0);
+    end
+
+    // rst_n in the second estimate's accumulation
+    set_phase("rst_n in the second estimate", 20000.0);
+    clear_sticky();
+    start_run(run_command(1, 2), 6);
+    cross_boundary("rst_n in the second estimate", 1 + random_below(10), 1'b1);
+    check_run_frame("rst_n in the second estimate", 0);
+    wait (captures_sent >= 1);
+    wait_clk(1000);
+    core_reset(CORE_RESET_CYCLES, 0.2 * period_ns);
+    after_run_reset("rst_n in the second estimate", 1'b1);
+
+    // reg_rst_n alone in the second estimate's accumulation, then over the
+    // second boundary; the run keeps the START's LOADING and sets done again
+    set_phase("reg_rst_n during a run", 20000.0);
+    clear_sticky();
+    start_run(run_command(1, 2), 9);
+    cross_boundary("reg_rst_n during a run", 1 + random_below(10), 1'b1);
+    check_run_frame("reg_rst_n during a run", 0);
+    wait (captures_sent >= 1);
+    wait_clk(2000);
+    reg_reset(REG_RESET_CYCLES);
+    reg_expect(ADDR_ID, ID_VALUE, '1, "ID right after reg_rst_n in a run");
+    expect_status(COUPLING_STALE, 32'h0, "first snapshot after reg_rst_n in a run");
+    expect_status(BUSY | STICKY | ABORTED, BUSY, "run goes on over reg_rst_n");
+    reg_expect(ADDR_LOADING, 32'h0, '1, "LOADING after reg_rst_n in a run");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reg_rst_n in a run");
+
+    // done of the estimate that ends during the reset may be lost
+    allow_estimate("reg_rst_n over the second boundary");
+    wait_last_word();
+    release_cycle = clk_cycle + 14;
+    arm_boundary(release_cycle, 1'b0, 1'b1);
+    reg_reset(REG_RESET_CYCLES);
+    if (frame_end_cycle != release_cycle)
+      fail("the 72nd word was not taken during reg_rst_n");
+    reg_expect(ADDR_ID, ID_VALUE, '1, "ID right after reg_rst_n over the boundary");
+    expect_status(COUPLING_STALE, 32'h0, "first snapshot after reg_rst_n over the boundary");
+    expect_status(BUSY | ABORTED | START_REFUSED | ACCESS_ERROR, BUSY, "run goes on over the boundary");
+    cross_boundary("reg_rst_n during a run", 1 + random_below(10), 1'b0);
+    check_run_frame("reg_rst_n during a run", 2);
+    check_run_counters("reg_rst_n during a run");
+    reg_expect(ADDR_LOADING, 32'h0, '1, "LOADING after the run");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: an abort in each phase of the second estimate of a run
+
+  // the abort ends the running estimate and the run; done stays as the
+  // first estimate left it
+  task automatic abort_in_run(input string what, input int kind, input bit done_kept);
+    logic [31:0] status;
+    logic [31:0] expected;
+    int          words_before;
+    expected = ABORTED | (done_kept ? DONE : 32'h0);
+    words_before = words_taken;
+    // the second estimate's capture was armed at the second edge after the 72nd word
+    command_req_cycle = boundary_cycle + 2;
+    command_ack_cycle = boundary_cycle + 2;
+    watch_irq(what);
+    reg_write32(ADDR_COMMAND, ABORT | run_command(1, 15));
+    status_read(status);
+    if ((status & (DONE | ABORTED | START_REFUSED)) !== expected)
+      fail($sformatf("%s: STATUS 0x%08h right after the abort, expected 0x%08h", what, status, expected));
+    wait_status(BUSY, 32'h0, status_delay_left(), {what, ": busy falls after the abort"});
+    status_read(status);
+    if ((status & (BUSY | DONE | ABORTED | START_REFUSED | ACCESS_ERROR | BIST_BUSY | COUPLING_STALE)) !== expected)
+      fail($sformatf("%s: STATUS 0x%08h after the abort, expected 0x%08h", what, status, expected));
+    if (words_taken != words_before)
+      fail($sformatf("%s: %0d words taken with ready low", what, words_taken - words_before));
+    check_abort_counters(what, kind);
+    check_kept_after_abort(what);
+    // no third estimate follows
+    for (int i = 0; i < 3; i++) begin
+      wait_reg(20);
+      expect_status(BUSY | ABORTED, ABORTED, {what, ": no estimate after the abort"});
+    end
+    irq_watch_on = 1'b0;
+    reg_write32(ADDR_STATUS, DONE | ABORTED);
+    expect_status(DONE | ABORTED, 32'h0, {what, ": W1C"});
+    end_stream();
+  endtask
+
+  // the first estimate of a REPEAT 2 run, ending at its boundary; the
+  // second estimate's first capture is held when 'hold_capture' is set
+  task automatic first_of_three(input string what, input bit hold_capture, input bit done_kept);
+    int frames_before;
+    set_phase(what, 20000.0);
+    clear_sticky();
+    ready_mode = READY_RANDOM;
+    start_run(run_command(1, 2), 0);
+    allow_estimate(what);
+    wait_last_word();
+    frames_before = frames_done;
+    arm_boundary(clk_cycle + 1 + random_below(6), hold_capture, 1'b1);
+    wait (frames_done != frames_before);
+    check_run_frame(what, 0);
+    if (!done_kept)
+      clear_done(what);
+    note_counters();
+    set_phase(what, 40000.0);
+  endtask
+
+  task automatic test_repeat_aborts();
+    logic [31:0] accum;
+    logic [31:0] accum_again;
+    power_up();
+    load_run_pool();
+    select_run(1, 1);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+
+    // armed, no beat yet
+    first_of_three("abort while the second estimate waits for its capture", 1'b1, 1'b0);
+    wait_clk(1000);
+    abort_in_run("second estimate waiting for its capture", AT_WAIT, 1'b0);
+
+    // taking the capture
+    first_of_three("abort while the second estimate takes its capture", 1'b1, 1'b1);
+    first_beat_at = clk_cycle + 2;
+    wait (stream_beat >= 100);
+    abort_in_run("second estimate taking its capture", AT_CAPTURE, 1'b1);
+
+    // accumulating, with the first estimate's done still set
+    first_of_three("abort while the second estimate accumulates", 1'b0, 1'b1);
+    wait (captures_sent >= 1);
+    wait_clk(2000);
+    abort_in_run("second estimate accumulating", AT_ACCUM, 1'b1);
+
+    // solving: no word offered yet
+    first_of_three("abort while the second estimate solves", 1'b0, 1'b0);
+    ready_mode = READY_LOW;
+    allow_estimate("abort while the second estimate solves");
+    wait (captures_sent >= 1);
+    wait (clk_cycle >= beat_last_cycle[0] + ACCUM_NOMINAL + SOLVE_ABORT_DELAY);
+    reg_read32(ADDR_ACCUM_CYCLES, accum);
+    wait_reg(4);
+    reg_read32(ADDR_ACCUM_CYCLES, accum_again);
+    if (accum != accum_again || accum < ACCUM_NOMINAL - SLOT_CYCLES || valid_seen)
+      fail($sformatf("second estimate not solving before the abort: ACCUM_CYCLES %0d then %0d, word offered %b",
+                     accum, accum_again, valid_seen));
+    abort_in_run("second estimate solving", AT_SOLVE, 1'b0);
+
+    // its first word on offer
+    first_of_three("abort with the second estimate's first word on offer", 1'b0, 1'b0);
+    ready_mode = READY_LOW;
+    allow_estimate("abort with the second estimate's first word on offer");
+    wait (dfe_coef_valid === 1'b1);
+    wait_clk(20);
+    if (dfe_coef_valid !== 1'b1 || dfe_coef_first !== 1'b1 || word_index != 0)
+      fail("the second estimate's first word is not on offer before the abort");
+    abort_in_run("second estimate's first word on offer", AT_SOLVE, 1'b0);
+
+    // mid-frame with ready low
+    first_of_three("abort in the second estimate's frame", 1'b0, 1'b0);
+    ready_mode = READY_RANDOM;
+    allow_estimate("abort in the second estimate's frame");
+    wait_frame_words(30 + random_below(20));
+    ready_mode = READY_LOW;
+    wait_clk(4);
+    wait (dfe_coef_valid === 1'b1);
+    note($sformatf("abort in the second estimate's frame with word %0d on offer", word_index));
+    abort_in_run("second estimate mid-frame", AT_SOLVE, 1'b0);
+
+    // a whole run after the aborts
+    ready_mode = READY_RANDOM;
+    clear_sticky();
+    start_run(run_command(1, 1), 0);
+    run_through("REPEAT 1 after the aborts", 1 + random_below(10));
+    if (frames_abandoned != 6)
+      fail($sformatf("%0d frames left unfinished by the aborts, expected 6", frames_abandoned));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // run part: requests in the gap between two estimates
+
+  localparam int GAP_CENTRE = 8;
+  localparam int GAP_NONE = 0;
+  localparam int GAP_BEFORE = 1;
+  localparam int GAP_IN = 2;
+  localparam int GAP_AFTER = 3;
+
+  int gap_low;
+  int gap_high;
+  int gap_seen [4];
+  int gap_outcome [int];
+
+  // a transfer whose request rises 1 ns after the reg_clk edge at launch_edge
+  task automatic access_at(input realtime launch_edge, input logic write, input logic [9:0] addr,
+                           input logic [31:0] data, output logic [31:0] value);
+    #(launch_edge - $realtime - reg_period_ns / 2.0);
+    reg_access(write, addr, data, value);
+    if (reg_req_time < launch_edge + 0.5 || reg_req_time > launch_edge + 1.5)
+      fail($sformatf("request raised at %0.3f ns, not 1 ns after the reg_clk edge at %0.3f ns",
+                     reg_req_time, launch_edge));
+  endtask
+
+  // An abort against the first estimate's 72nd word, released 'step' cycles
+  // after the abort request. It ends the first estimate (word not taken,
+  // aborted), the run in the gap (done, aborted clear) or the armed second
+  // estimate (done and aborted).
+  task automatic gap_abort_trial(input int step, output int outcome);
+    realtime     launch_edge;
+    logic [31:0] status;
+    int          frames_before;
+    bit          taken;
+    string       what;
+    what = $sformatf("abort against the boundary, step %0d", step);
+    set_phase(what, 20000.0);
+    clear_sticky();
+    ready_mode = READY_RANDOM;
+    start_run(run_command(1, 1), 0);
+    allow_estimate(what);
+    wait_last_word();
+    set_phase(what, 40000.0);
+    launch_edge = reg_edge_after(20.0 * period_ns);
+    frames_before = frames_done;
+    arm_boundary(cycle_at(launch_edge + 1.0) + step, 1'b0, 1'b0);
+    write_at(launch_edge, ADDR_COMMAND, ABORT | run_command(1, 15));
+    taken = frames_done != frames_before;
+    status_read(status);
+    if (!taken) begin
+      outcome = GAP_BEFORE;
+      if ((status & (DONE | ABORTED)) !== ABORTED)
+        fail($sformatf("%s: 72nd word not taken, STATUS 0x%08h after the abort", what, status));
+    end else begin
+      wait_status(DONE, DONE, STATUS_DELAY, {what, ": done after the first estimate"});
+      outcome = status[6] ? GAP_AFTER : GAP_IN;
+    end
+    wait_status(BUSY, 32'h0, status_delay_left(), {what, ": busy falls"});
+    for (int i = 0; i < 3; i++) begin
+      status_read(status);
+      if ((status & (BUSY | DONE | ABORTED | START_REFUSED | ACCESS_ERROR)) !==
+          ((outcome == GAP_BEFORE) ? ABORTED : (outcome == GAP_IN) ? DONE : (DONE | ABORTED)))
+        fail($sformatf("%s: STATUS 0x%08h after the abort", what, status));
+      wait_reg(20);
+    end
+    reg_write32(ADDR_STATUS, DONE | ABORTED);
+    expect_status(DONE | ABORTED, 32'h0, {what, ": W1C"});
+    ready_release_at = -1;
+    end_stream();
+    gap_seen[outcome]++;
+    gap_outcome[int'(boundary_cycle - abort_req_cycle)] = outcome;
+    edge_map = {edge_map, $sformatf(" %0d%s", boundary_cycle - abort_req_cycle,
+                                    (outcome == GAP_BEFORE) ? "b" : (outcome == GAP_IN) ? "g" : "a")};
+    if (outcome == GAP_IN) begin
+      if (gap_seen[GAP_IN] == 1 || int'(boundary_cycle - abort_req_cycle) < gap_low)
+        gap_low = int'(boundary_cycle - abort_req_cycle);
+      if (gap_seen[GAP_IN] == 1 || int'(boundary_cycle - abort_req_cycle) > gap_high)
+        gap_high = int'(boundary_cycle - abort_req_cycle);
+    end
+  endtask
+
+  // Steps go down from the centre until the abort meets the second
+  // estimate, then up until it meets the first one. Going down in offset,
+  // the outcomes must keep the order b, g, a, and the gap must show up.
+  task automatic gap_abort_sweep(input int centre);
+    int outcome;
+    int last;
+    edge_map = "";
+    gap_outcome.delete();
+    for (int i = 0; i < 4; i++)
+      gap_seen[i] = 0;
+    for (int step = centre; step >= centre - EDGE_REACH; step--) begin
+      gap_abort_trial(step, outcome);
+      if (outcome == GAP_AFTER)
+        break;
+    end
+    for (int step = centre + 1; step <= centre + EDGE_REACH; step++) begin
+      gap_abort_trial(step, outcome);
+      if (outcome == GAP_BEFORE)
+        break;
+    end
+    note($sformatf("abort against the boundary (b: first estimate aborted, g: run ended in the gap, a: second estimate aborted), offset and outcome:%s",
+                   edge_map));
+    last = GAP_NONE;
+    foreach (gap_outcome[offset]) begin
+      if (last != GAP_NONE && gap_outcome[offset] > last)
+        fail($sformatf("abort against the boundary: outcome %0d at offset %0d above outcome %0d below it",
+                       gap_outcome[offset], offset, last));
+      last = gap_outcome[offset];
+    end
+    if (gap_seen[GAP_BEFORE] == 0 || gap_seen[GAP_IN] == 0 || gap_seen[GAP_AFTER] == 0)
+      fail($sformatf("abort against the boundary: %0d before, %0d in the gap, %0d after; each must be seen",
+                     gap_seen[GAP_BEFORE], gap_seen[GAP_IN], gap_seen[GAP_AFTER]));
+  endtask
+
+  // a register request in the gap of a running REPEAT run: the 72nd word is
+  // released 'offset' cycles after the request rises, as the abort sweep
+  // found for the gap; the run must go on
+  task automatic gap_request(input string what, input int offset, input logic write,
+                             input logic [9:0] addr, input logic [31:0] data, input logic [31:0] refusal);
+    realtime     launch_edge;
+    logic [31:0] value;
+    int          index;
+    index = run_index;
+    allow_estimate(what);
+    wait_last_word();
+    set_phase(what, 40000.0);
+    launch_edge = reg_edge_after(20.0 * period_ns);
+    arm_boundary(cycle_at(launch_edge + 1.0) + offset, 1'b0, 1'b1);
+    access_at(launch_edge, write, addr, data, value);
+    wait (frames_done != 0 && run_index == index + 1);
+    if (!write && value !== 32'h0)
+      fail($sformatf("%s: read returned 0x%08h", what, value));
+    if (reg_ack_wait > reg_coupling_wait_max)
+      fail($sformatf("%s: acknowledged after %0d reg_clk cycles", what, reg_ack_wait));
+    expect_status(BUSY | refusal, BUSY | refusal, $sformatf("%s, offset %0d", what, offset));
+    reg_write32(ADDR_STATUS, refusal);
+    check_run_frame(what, index);
+    clear_done(what);
+  endtask
+
+  // MBIST_RUN taking effect at the tck edge 'lead_cycles' clk cycles before
+  // the edge that takes the 72nd word
+  task automatic gap_bist(input int lead_cycles);
+    logic [127:0] bist;
+    longint       release_cycle;
+    realtime      target;
+    string        what;
+    int           index;
+    index = run_index;
+    what = $sformatf("MBIST_RUN %0d cycles before the 72nd word", lead_cycles);
+    tap_instruction(IR_IDCODE);
+    allow_estimate(what);
+    wait_last_word();
+    set_phase(what, 40000.0);
+    release_cycle = clk_cycle + 400;
+    arm_boundary(release_cycle, 1'b0, 1'b1);
+    target = clk_rise_time + (release_cycle + 1 - lead_cycles - clk_cycle) * period_ns - 0.3 * period_ns;
+    tap_load_ir_at(IR_MBIST_RUN, target - TCK_PERIOD_NS);
+    wait (run_index == index + 1);
+    tap_instruction(IR_MBIST_STATUS);
+    mbist_wait_done(bist);
+    if (bist[1:0] !== 2'b11 || bist[15:2] !== '0)
+      fail($sformatf("%s: MBIST_STATUS low bits 0x%04h, expected done and refused", what, bist[15:0]));
+    check_run_frame(what, index);
+    clear_done(what);
+  endtask
+
+  task automatic test_repeat_gap();
+    logic [31:0] word_data;
+    int          offsets [3];
+    power_up();
+    load_run_pool();
+    select_run(1, 1);
+    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
+    load_coupling();
+    reg_write32(ADDR_LOADING, case_loading);
+
+    gap_abort_sweep(GAP_CENTRE);
+    note($sformatf("the abort ended the run in the gap at offsets %0d to %0d", gap_low, gap_high));
+    offsets = '{gap_low - 1, gap_low, gap_low + 1};
+
+    // REPEAT 12: START, COUPLING accesses and MBIST_RUN in its gaps
+    select_run(1, 0);
+    reg_write32(ADDR_LOADING, case_loading);
+    clear_sticky();
+    ready_mode = READY_RANDOM;
+    set_phase("REPEAT 12", 20000.0);
+    start_run(run_command(1, 12), 0);
+    foreach (offsets[i])
+      gap_request("START in the gap", offsets[i], 1'b1, ADDR_COMMAND, run_command(1, 15), START_REFUSED);
+    foreach (offsets[i])
+      gap_request("COUPLING write in the gap", offsets[i], 1'b1, ADDR_COUPLING + 10'(40 + i),
+                  ~case_coupling[40 + i][31:0], ACCESS_ERROR);
+    gap_request("COUPLING read in the gap", offsets[1], 1'b0, ADDR_COUPLING + 10'd44, 32'h0, ACCESS_ERROR);
+    for (int lead = 3; lead >= 0; lead--)
+      gap_bist(lead);
+    run_through("REPEAT 12", 1 + random_below(10));
+    if (frames_done - run_frames_before != 13)
+      fail($sformatf("%0d frames in a run of REPEAT 12", frames_done - run_frames_before));
+    for (int i = 0; i < 3; i++)
+      check_coupling_word(40 + i, case_coupling[40 + i][31:0], "coupling word written in the gap");
+    expect_status(COUPLING_STALE | ACCESS_ERROR | BIST_BUSY, 32'h0, "coupling memory after the run");
+  endtask
+
+  task automatic run_part(input string name);
+    case (name)
+      "repeat_single": test_repeat_single();
+      "repeat_counts": test_repeat_counts();
+      "repeat_link":   test_repeat_link();
+      "repeat_resets": test_repeat_resets();
+      "repeat_aborts": test_repeat_aborts();
+      "repeat_gap":    test_repeat_gap();
+      "repeat_long":   test_repeat_long();
+      default:         fail({"unknown test ", name});
+    endcase
+  endtask
+
   // ---------------------------------------------------------------------
   // main
 
@@ -3760,8 +4681,19 @@ module dpde_tb;
       "abort_stuck":  test_abort_stuck();
       "abort_edges":  test_abort_edges();
       "abort_collisions": test_abort_collisions();
-      default:       fail({"unknown test ", test_name});
+      default:       run_part(test_name);
     endcase
+
+    // a run may add a part after its own test
+    if ($value$plusargs("part=%s", part_name)) begin
+      wait_clk(20);
+      checks_on = 1'b0;
+      tap_checks_on = 1'b0;
+      reg_latency_check = 1'b0;
+      clear_run_state();
+      note({"part ", part_name});
+      run_part(part_name);
+    end
     wait_clk(20);
     finish_run();
   end
--- a/design.json
+++ b/design.json
@@ -74,19 +74,20 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tests/repeat"
     ],
     "plusargs": [
       "+test=workload",
-      "+test=single",
+      "+test=single +part=repeat_single",
       "+test=cases",
-      "+test=counts",
-      "+test=link",
-      "+test=resets",
+      "+test=counts +part=repeat_counts",
+      "+test=link +part=repeat_link",
+      "+test=resets +part=repeat_resets",
       "+test=collisions",
-      "+test=arbiter",
+      "+test=arbiter +part=repeat_aborts",
       "+test=tap",
-      "+test=scan",
+      "+test=scan +part=repeat_gap",
       "+test=shift_power +period_ns=10",
       "+test=abort"
     ]
