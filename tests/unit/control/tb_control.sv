// Unit testbench of the register block, control and coefficient link, with
// stand-ins for the datapath, solver, BIST controller, TAP and DFE.
`timescale 1ps/1fs

module tb_control;
  import dpde_pkg::*;

  localparam real CLK_HALF = 471.5;
  localparam real REG_HALF = 2000.0;
  localparam int  REG_TIMEOUT = 200;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(REG_HALF) reg_clk = !reg_clk;

  logic core_rst_n;
  logic host_rst_n;

  dpde_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  dpde_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (host_rst_n)
  );

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        host_req;
  host_kind_t  host_kind;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_loading;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_refused;
  logic        status_req;
  logic        status_ack;
  status_t     status;

  dpde_regs u_regs (
    .clk          (reg_clk),
    .rst_n        (host_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .host_req     (host_req),
    .host_kind    (host_kind),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_loading (host_loading),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .host_refused (host_refused),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status       (status)
  );

  // control
  logic        arm;
  logic        load_done = 1'b0;
  logic        accum_start;
  logic        accum_first;
  logic        accum_read_start = 1'b0;
  logic        accum_done = 1'b0;
  logic        cpl_req;
  logic        cpl_write;
  logic [7:0]  cpl_addr;
  logic [31:0] cpl_wdata;
  logic        cpl_ack = 1'b0;
  logic [31:0] cpl_rdata = '0;
  logic        solve_start;
  logic [31:0] solve_loading;
  logic [7:0]  singular = '0;
  logic        frame_taken;
  logic        bist_run = 1'b0;
  logic        bist_go;
  logic        bist_refuse;
  logic        bist_busy = 1'b0;
  logic        bist_finished = 1'b0;

  dpde_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .host_req         (host_req),
    .host_kind        (host_kind),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_loading     (host_loading),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .host_refused     (host_refused),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .status           (status),
    .arm              (arm),
    .load_done        (load_done),
    .accum_start      (accum_start),
    .accum_first      (accum_first),
    .accum_read_start (accum_read_start),
    .accum_done       (accum_done),
    .cpl_req          (cpl_req),
    .cpl_write        (cpl_write),
    .cpl_addr         (cpl_addr),
    .cpl_wdata        (cpl_wdata),
    .cpl_ack          (cpl_ack),
    .cpl_rdata        (cpl_rdata),
    .solve_start      (solve_start),
    .solve_loading    (solve_loading),
    .singular         (singular),
    .frame_taken      (frame_taken),
    .bist_run         (bist_run),
    .bist_go          (bist_go),
    .bist_refuse      (bist_refuse),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished)
  );

  // coefficient link
  logic        coef_valid = 1'b0;
  logic        coef_first = 1'b0;
  logic        coef_last = 1'b0;
  logic [31:0] coef_data = '0;
  logic        coef_ready;
  logic        dfe_coef_valid;
  logic        dfe_coef_first;
  logic        dfe_coef_last;
  logic [31:0] dfe_coef_data;
  logic        dfe_coef_ready = 1'b0;

  dpde_coef_link u_coef_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (coef_valid),
    .in_first       (coef_first),
    .in_last        (coef_last),
    .in_data        (coef_data),
    .in_ready       (coef_ready),
    .frame_taken    (frame_taken),
    .dfe_coef_valid (dfe_coef_valid),
    .dfe_coef_first (dfe_coef_first),
    .dfe_coef_last  (dfe_coef_last),
    .dfe_coef_data  (dfe_coef_data),
    .dfe_coef_ready (dfe_coef_ready)
  );

  // check bookkeeping
  int checks = 0;
  int errors = 0;
  string phase = "power-up";

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("check failed in %s: %s", phase, what);
    end
  endfunction

  int tie_count = 0;
  int tie_lost = 0;
  int host_req_count = 0;

  // core cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // datapath stand-in
  logic [31:0] coupling_mem [256];
  bit          loading_phase = 0;
  bit          accumulating = 0;
  int          load_left = 0;
  int          accum_left = 0;
  int          accum_step = 0;
  int          cpl_left = 0;
  bit          cpl_pending = 0;
  bit          cpl_pending_write;
  logic [7:0]  cpl_pending_addr;
  logic [31:0] cpl_pending_wdata;
  int          capture_index = 0;
  int          arm_count = 0;
  int          cpl_count = 0;
  int          cpl_write_count = 0;
  longint      arm_cycle;
  longint      read_start_cycle;
  longint      last_accum_done_cycle;
  int          expect_load_cycles;
  int          expect_accum_cycles;
  int          expect_solve_cycles;
  bit          mbist_running = 0;
  int          load_min = 8;
  int          load_max = 40;
  int          accum_min = 20;
  int          accum_max = 80;

  always @(posedge clk) begin
    load_done <= 1'b0;
    accum_read_start <= 1'b0;
    accum_done <= 1'b0;
    cpl_ack <= 1'b0;
    if (!core_rst_n) begin
      loading_phase = 0;
      accumulating = 0;
      cpl_pending = 0;
      capture_index = 0;
    end else begin
      if (arm) begin
        check(!loading_phase && !accumulating, "arm while a phase runs");
        check(!mbist_running, "arm while BIST runs");
        loading_phase = 1;
        load_left = $urandom_range(load_max, load_min);
        arm_count++;
        arm_cycle = cycle;
      end else if (loading_phase) begin
        load_left--;
        if (load_left == 0) begin
          load_done <= 1'b1;
          loading_phase = 0;
          expect_load_cycles = int'(cycle + 1 - arm_cycle + 1);
        end
      end

      if (accum_start) begin
        check(!loading_phase && !accumulating, "accum_start while a phase runs");
        check(accum_first == (capture_index == 0), "accum_first at accum_start");
        accumulating = 1;
        accum_step = 0;
        accum_left = $urandom_range(accum_max, accum_min);
      end else if (accumulating) begin
        check(accum_first == (capture_index == 0), "accum_first held through the accumulation");
        accum_step++;
        if (accum_step == 3) begin
          accum_read_start <= 1'b1;
          read_start_cycle = cycle + 1;
        end
        if (accum_step == accum_left) begin
          accum_done <= 1'b1;
          accumulating = 0;
          capture_index++;
          expect_accum_cycles = int'(cycle + 1 - read_start_cycle + 1);
          last_accum_done_cycle = cycle + 1;
        end
      end

      if (cpl_req) begin
        check(!cpl_pending, "cpl_req while an access is in flight");
        check(!loading_phase && !accumulating && !mbist_running && !u_control.estimate_busy,
              "coupling access while the core is busy");
        cpl_pending = 1;
        cpl_pending_write = cpl_write;
        cpl_pending_addr = cpl_addr;
        cpl_pending_wdata = cpl_wdata;
        cpl_left = $urandom_range(4, 1);
        cpl_count++;
      end else if (cpl_pending) begin
        cpl_left--;
        if (cpl_left == 0) begin
          cpl_ack <= 1'b1;
          cpl_rdata <= cpl_pending_write ? $urandom() : coupling_mem[cpl_pending_addr];
          if (cpl_pending_write) begin
            coupling_mem[cpl_pending_addr] = cpl_pending_wdata;
            cpl_write_count++;
          end
          cpl_pending = 0;
        end
      end
    end
  end

  // solver stand-in
  logic [31:0] expected_words [$];
  bit          solving = 0;
  int          solve_word = 0;
  int          frame_number = 0;
  logic [31:0] expected_loading;
  logic [7:0]  next_singular;
  int          solver_gap = 50;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      solving = 0;
      coef_valid <= 1'b0;
      singular <= '0;
    end else begin
      if (solve_start) begin
        check(!solving, "solve_start while solving");
        check(solve_loading == expected_loading, "solve_loading is the LOADING sampled at START");
        solving = 1;
        solve_word = 0;
        capture_index = 0;
        frame_number++;
        next_singular = 8'($urandom());
        singular <= next_singular;
      end

      if (coef_valid && coef_ready) begin
        expected_words.push_back(coef_data);
        solve_word++;
        if (solve_word == COEF_WORDS) begin
          solving = 0;
        end
      end

      if (!coef_valid || coef_ready) begin
        if (solving && $urandom_range(99) >= solver_gap) begin
          coef_valid <= 1'b1;
          coef_first <= solve_word == 0;
          coef_last <= solve_word == COEF_WORDS - 1;
          coef_data <= {8'(frame_number), 8'($urandom()), 8'($urandom()), 8'(solve_word)};
        end else begin
          coef_valid <= 1'b0;
        end
      end
    end
  end

  // DFE stand-in
  typedef enum {READY_HIGH, READY_RANDOM, READY_STALLS} ready_mode_t;
  ready_mode_t ready_mode = READY_RANDOM;
  int          dfe_word = -1;
  int          frames_received = 0;
  int          words_received = 0;
  int          stall_left = 0;
  bit          held_valid = 0;
  logic [33:0] held_word;
  int          idle_ready_cycles = 0;

  always @(posedge clk) begin
    if (dfe_coef_valid && dfe_coef_ready) begin
      words_received++;
      check(expected_words.size() > 0, "link offers a word the solver never sent");
      if (expected_words.size() > 0) begin
        check(dfe_coef_data == expected_words[0], "link word in order, none lost or repeated");
        void'(expected_words.pop_front());
      end
      if (dfe_coef_first) begin
        dfe_word = 0;
      end else if (dfe_word >= 0) begin
        dfe_word++;
      end
      if (dfe_word >= 0) begin
        check(dfe_coef_data[7:0] == 8'(dfe_word), "word index within the frame");
        check(dfe_coef_last == (dfe_word == COEF_WORDS - 1), "last on word 71 only");
      end
      if (dfe_coef_last && dfe_word == COEF_WORDS - 1) begin
        frames_received++;
        expect_solve_cycles = int'(cycle - last_accum_done_cycle);
        dfe_word = -1;
      end
    end

    // the link's words are dropped by the reset, after any transfer at this edge
    if (!core_rst_n) begin
      expected_words.delete();
    end

    // an offered word holds until taken
    if (held_valid && core_rst_n) begin
      check(dfe_coef_valid && {dfe_coef_first, dfe_coef_last, dfe_coef_data} == held_word,
            "offered word held while ready is low");
    end
    held_valid = dfe_coef_valid && !dfe_coef_ready;
    held_word = {dfe_coef_first, dfe_coef_last, dfe_coef_data};

    if (dfe_coef_ready && !dfe_coef_valid) begin
      idle_ready_cycles++;
    end

    case (ready_mode)
      READY_HIGH: dfe_coef_ready <= 1'b1;
      READY_RANDOM: dfe_coef_ready <= 1'($urandom());
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          dfe_coef_ready <= 1'b0;
        end else if ($urandom_range(19) == 0) begin
          stall_left = $urandom_range(60, 5);
          dfe_coef_ready <= 1'b0;
        end else begin
          dfe_coef_ready <= 1'b1;
        end
      end
      default: dfe_coef_ready <= 1'b1;
    endcase
  end

  // BIST controller stand-in
  int bist_go_count = 0;
  int bist_refuse_count = 0;
  int bist_left = 0;
  int bist_length = 300;

  always @(posedge clk) begin
    bist_finished <= 1'b0;
    if (!core_rst_n) begin
      mbist_running = 0;
      bist_busy <= 1'b0;
    end else begin
      if (bist_go) begin
        check(!mbist_running, "bist_go while BIST runs");
        check(!u_control.estimate_busy && !loading_phase && !accumulating && !solving,
              "bist_go while an estimate runs");
        check(!cpl_pending, "bist_go while a coupling access is in flight");
        bist_go_count++;
        mbist_running = 1;
        bist_left = bist_length;
        bist_busy <= 1'b1;
      end else if (mbist_running) begin
        bist_left--;
        if (bist_left == 0) begin
          mbist_running = 0;
          bist_busy <= 1'b0;
          bist_finished <= 1'b1;
        end
      end
      if (bist_refuse) begin
        bist_refuse_count++;
      end
    end
  end

  // register port protocol monitor
  bit          ack_last = 0;
  logic [31:0] rdata_last;

  always @(posedge reg_clk) begin
    if (host_rst_n) begin
      if (reg_ack && !ack_last) begin
        check(reg_req, "reg_ack rises only for a raised reg_req");
      end
      if (reg_ack && ack_last) begin
        check(reg_rdata == rdata_last, "reg_rdata held while reg_ack is high");
      end
      if (!reg_ack && ack_last) begin
        check(!reg_req, "reg_ack falls only after reg_req falls");
      end
    end
    ack_last = reg_ack;
    rdata_last = reg_rdata;
  end

  // register transfers
  bit abort_transfer = 0;

  task automatic reg_xfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int latency);
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    latency = 0;
    rdata = 'x;
    while (!reg_ack && !abort_transfer && latency < REG_TIMEOUT) begin
      @(posedge reg_clk);
      #1;
      latency++;
    end
    check(reg_ack || abort_transfer, $sformatf("transfer at 0x%03h acknowledged", addr));
    rdata = reg_rdata;
    @(posedge reg_clk);
    #100;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack && !abort_transfer) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task automatic reg_write_word(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int latency;
    reg_xfer(1'b1, addr, wdata, rdata, latency);
  endtask

  task automatic reg_read_word(input logic [9:0] addr, output logic [31:0] rdata);
    int latency;
    reg_xfer(1'b0, addr, '0, rdata, latency);
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read_word(addr, rdata);
    check(rdata === value, $sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, value));
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic read_status(output logic [31:0] value);
    wait_reg_cycles(12);
    reg_read_word(10'h003, value);
  endtask

  task automatic clear_status();
    reg_write_word(10'h003, 32'h0000_000e);
  endtask

  // load all coupling words in ascending order
  task automatic load_coupling();
    for (int word = 0; word < COUPLING_WORDS; word++) begin
      reg_write_word(10'h100 + 10'(word), $urandom());
    end
  endtask

  task automatic start_estimate(input int count, input logic [31:0] loading);
    reg_write_word(10'h002, loading);
    expected_loading = loading;
    reg_write_word(10'h001, 32'(count));
  endtask

  task automatic wait_estimate_end();
    int frames_before;
    int waited;
    frames_before = frames_received;
    waited = 0;
    while (frames_received <= frames_before && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    check(frames_received > frames_before, "estimate ends in time");
  endtask

  // reset pulses of exactly the minimum length
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(8 * 2 * CLK_HALF);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(8 * 2 * REG_HALF);
    reg_rst_n = 1'b1;
  endtask

  // one full estimate, checked end to end
  task automatic run_estimate(input int count);
    logic [31:0] value;
    int arms_before;
    int frames_before;
    arms_before = arm_count;
    frames_before = frames_received;
    start_estimate(count, $urandom());
    read_status(value);
    wait_estimate_end();
    check(arm_count - arms_before == count, $sformatf("%0d captures armed", count));
    check(frames_received - frames_before == 1, "one frame per estimate");
    read_status(value);
    check(value[0] == 1'b0, "busy clear after the frame");
    check(value[1] == 1'b1, "done set after the frame");
    check(value[15:8] == next_singular, "singular copied");
    expect_read(10'h005, 32'(expect_load_cycles), "LOAD_CYCLES");
    expect_read(10'h006, 32'(expect_accum_cycles), "ACCUM_CYCLES");
    expect_read(10'h007, 32'(expect_solve_cycles), "SOLVE_CYCLES");
    clear_status();
  endtask

  // BIST request from the TAP side
  task automatic request_bist();
    #(20000);
    bist_run = 1'b1;
    #(200000);
    bist_run = 1'b0;
  endtask

  // test sequence
  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    int latency;
    int mark;
    logic [9:0] unlisted [5] = '{10'h008, 10'h0ff, 10'h200, 10'h3ff, 10'h080};
    int bad_counts [4] = '{0, 5, 6, 7};

    phase = "power-up: both resets together";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20 * 2 * REG_HALF);
    rst_n = 1'b1;
    #(1234);
    reg_rst_n = 1'b1;
    wait_reg_cycles(4);

    phase = "local registers and their latency";
    reg_xfer(1'b0, 10'h000, '0, value, latency);
    check(value == 32'h4450_4445, "ID");
    check(latency >= 2 && latency <= 3, $sformatf("local read latency %0d", latency));
    reg_xfer(1'b1, 10'h002, 32'hdead_beef, value, latency);
    check(latency >= 2 && latency <= 3, $sformatf("local write latency %0d", latency));
    expect_read(10'h002, 32'hdead_beef, "LOADING read back");
    reg_write_word(10'h004, 32'hffff_ffff);
    expect_read(10'h004, 32'h0000_0003, "IRQ_ENABLE keeps bits 1:0");
    reg_write_word(10'h004, 32'h0);
    expect_read(10'h001, 32'h0, "COMMAND reads zero");
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'h1234_5678);
      expect_read(unlisted[i], 32'h0, "unlisted address reads zero");
    end
    reg_write_word(10'h000, 32'h0);
    expect_read(10'h000, 32'h4450_4445, "ID is read-only");
    reg_write_word(10'h005, 32'h0);
    read_status(value);
    check(value === 32'h0000_0020, $sformatf("STATUS after reset 0x%08h", value));
    expect_read(10'h005, 32'h0, "LOAD_CYCLES after reset");

    phase = "counts outside 1 to 4 and START with a stale coupling memory";
    mark = host_req_count;
    foreach (bad_counts[i]) begin
      clear_status();
      reg_write_word(10'h001, 32'(bad_counts[i]) | 32'hffff_fff8);
      read_status(value);
      check(value[3] == 1'b1, $sformatf("count %0d refused", bad_counts[i]));
    end
    check(host_req_count == mark, "bad counts refused without a core request");
    clear_status();
    read_status(value);
    check(value[3] == 1'b0, "start_refused cleared by W1C");
    reg_write_word(10'h004, 32'h2);
    reg_write_word(10'h001, 32'h1);
    read_status(value);
    check(value[3] == 1'b1 && value[5] == 1'b1, "START refused while coupling is stale");
    check(arm_count == 0, "no capture armed by a refused START");
    wait_reg_cycles(2);
    check(reg_irq == 1'b1, "error interrupt with IRQ_ENABLE bit 1");
    clear_status();
    wait_reg_cycles(2);
    check(reg_irq == 1'b0, "interrupt drops after W1C");
    reg_write_word(10'h004, 32'h0);

    phase = "coupling load order: a skipped word keeps the memory stale";
    for (int word = 0; word < COUPLING_WORDS; word++) begin
      if (word != 17) begin
        reg_write_word(10'h100 + 10'(word), $urandom());
      end
    end
    read_status(value);
    check(value[5] == 1'b1, "coupling stale after a skipped word");
    reg_write_word(10'h100 + 10'd17, 32'h0);
    read_status(value);
    check(value[5] == 1'b1, "a late word does not finish the load");
    load_coupling();
    read_status(value);
    check(value[5] == 1'b0, "coupling loaded in ascending order");
    for (int i = 0; i < 8; i++) begin
      automatic int word = $urandom_range(255);
      expect_read(10'h100 + 10'(word), coupling_mem[word], "coupling read back");
    end
    read_status(value);
    check(value[2] == 1'b0, "no access error so far");

    phase = "estimates of every count with each ready pattern";
    ready_mode = READY_RANDOM;
    for (int count = 1; count <= 4; count++) begin
      run_estimate(count);
    end
    ready_mode = READY_STALLS;
    run_estimate(2);
    ready_mode = READY_HIGH;
    solver_gap = 0;
    run_estimate(1);
    solver_gap = 50;
    ready_mode = READY_RANDOM;
    check(idle_ready_cycles > 0, "ready seen high with nothing offered");

    phase = "done interrupt";
    reg_write_word(10'h004, 32'h1);
    start_estimate(1, 32'h55);
    wait_estimate_end();
    wait_reg_cycles(14);
    check(reg_irq == 1'b1, "done interrupt");
    clear_status();
    wait_reg_cycles(2);
    check(reg_irq == 1'b0, "done interrupt cleared");
    reg_write_word(10'h004, 32'h0);

    phase = "requests while an estimate runs";
    load_min = 2000;
    load_max = 3000;
    start_estimate(3, 32'h77);
    wait (arm_count > 0 && loading_phase);
    mark = cpl_count;
    reg_write_word(10'h001, 32'h2);
    reg_xfer(1'b0, 10'h105, '0, value, latency);
    check(value == 32'h0, "refused coupling read returns zero");
    expected = coupling_mem[6];
    reg_write_word(10'h106, 32'hcafe_f00d);
    read_status(value);
    check(value[0] == 1'b1, "busy during the estimate");
    check(value[2] == 1'b1, "access_error set by an access during the estimate");
    check(value[3] == 1'b1, "START refused during the estimate");
    check(cpl_count == mark, "no coupling access reached the memory");
    check(coupling_mem[6] == expected, "coupling word unchanged");
    clear_status();
    mark = bist_refuse_count;
    request_bist();
    wait_reg_cycles(20);
    check(bist_refuse_count == mark + 1, "BIST refused during the estimate");
    check(bist_go_count == 0, "no BIST granted during the estimate");
    expect_read(10'h002, 32'h77, "LOADING kept");
    reg_write_word(10'h002, 32'h99);
    load_min = 8;
    load_max = 40;
    wait_estimate_end();
    read_status(value);
    check(value[1] == 1'b1, "estimate ends after refused requests");
    clear_status();

    phase = "BIST: grant, stale coupling, refusals while it runs";
    bist_length = 3000;
    request_bist();
    wait (mbist_running);
    read_status(value);
    check(value[4] == 1'b1 && value[5] == 1'b1, "bist_busy and coupling_stale during BIST");
    reg_write_word(10'h001, 32'h1);
    reg_xfer(1'b0, 10'h100, '0, value, latency);
    check(value == 32'h0, "coupling read refused during BIST");
    read_status(value);
    check(value[3:2] == 2'b11, "START and coupling refused during BIST");
    clear_status();
    wait (!mbist_running);
    read_status(value);
    check(value[4] == 1'b0 && value[5] == 1'b1, "coupling stale after BIST");
    reg_write_word(10'h001, 32'h1);
    read_status(value);
    check(value[3] == 1'b1, "START refused after BIST until reload");
    clear_status();
    load_coupling();
    bist_length = 300;
    run_estimate(1);

    phase = "START against a BIST request near the same cycle";
    for (int offset = 0; offset <= 32; offset++) begin
      int go_before;
      int arm_before;
      go_before = bist_go_count;
      arm_before = arm_count;
      clear_status();
      @(posedge reg_clk);
      fork
        begin
          reg_write_word(10'h001, 32'h1);
        end
        begin
          #(8000 + offset * 250);
          bist_run = 1'b1;
          #(100000);
          bist_run = 1'b0;
        end
      join
      wait (!mbist_running && !u_control.estimate_busy);
      wait_reg_cycles(20);
      check((bist_go_count - go_before) + (arm_count - arm_before) == 1,
            "exactly one of START and BIST wins");
      if (bist_go_count != go_before) begin
        load_coupling();
      end
    end
    check(tie_count > 0, "START and BIST met in one arbiter cycle at least once");
    check(tie_lost == 0, "BIST wins a tie");
    clear_status();

    phase = "rst_n alone in mid-frame";
    ready_mode = READY_RANDOM;
    start_estimate(1, 32'h42);
    wait (words_received > 0 && dfe_word >= 30);
    #($urandom_range(900));
    fork
      pulse_core_reset();
      measure_valid_drop();
    join
    read_status(value);
    check(value[0] == 1'b0 && value[5] == 1'b1, "core idle and coupling stale after rst_n");
    check(value[1] == 1'b0, "no done event from rst_n");
    expect_read(10'h002, 32'h42, "LOADING kept through rst_n");
    load_coupling();
    run_estimate(1);

    phase = "rst_n alone while idle";
    for (int trial = 0; trial < 2; trial++) begin
      run_estimate(1);
      pulse_core_reset();
      read_status(value);
      check(value[1] == 1'b0, $sformatf("no done event from rst_n after %0d frames", frames_received));
      load_coupling();
    end

    phase = "rst_n alone during a capture and during an accumulation";
    start_estimate(2, 32'h1);
    wait (loading_phase);
    pulse_core_reset();
    read_status(value);
    check(value[0] == 1'b0 && value[5] == 1'b1, "rst_n during a load leaves the core idle");
    load_coupling();
    start_estimate(2, 32'h1);
    wait (accumulating);
    pulse_core_reset();
    load_coupling();
    run_estimate(2);

    phase = "rst_n swept over a coupling transfer";
    for (int offset = 0; offset < 48; offset++) begin
      automatic bit write = offset[0];
      automatic int word = $urandom_range(255);
      automatic logic [31:0] old = coupling_mem[word];
      automatic logic [31:0] data = $urandom();
      clear_status();
      fork
        reg_xfer(write, 10'h100 + 10'(word), data, value, latency);
        begin
          wait (reg_req);
          #(offset * 2 * CLK_HALF + 100);
          pulse_core_reset();
        end
      join
      read_status(expected);
      if (expected[2]) begin
        check(write || value == 32'h0, "refused read returns zero");
      end else if (write) begin
        check(coupling_mem[word] == data, "completed write reached the memory");
      end else begin
        check(value == old, "completed read returns the word");
      end
    end
    wait_reg_cycles(20);
    check(!cpl_pending, "no coupling access left in flight");
    load_coupling();
    run_estimate(1);

    phase = "a COUPLING access in the first cycle after rst_n ends";
    clear_status();
    fork
      pulse_core_reset();
      begin
        wait (!rst_n);
        wait (rst_n);
        reg_xfer(1'b1, 10'h100, 32'h1, value, latency);
      end
    join
    read_status(value);
    check(value[2] == 1'b0, "coupling write right after rst_n is performed");
    check(coupling_mem[0] == 32'h1, "coupling write right after rst_n reached the memory");

    phase = "reg_rst_n swept over local and coupling transfers";
    for (int offset = 0; offset < 24; offset++) begin
      automatic logic [9:0] addr = offset[0] ? 10'h002 : 10'h100 + 10'(offset);
      int cpl_before;
      cpl_before = cpl_count;
      reg_write_word(10'h004, 32'h3);
      reg_write_word(10'h001, 32'h0);
      fork
        begin
          reg_xfer(1'b1, addr, 32'habcd_0000 + offset, value, latency);
        end
        begin
          wait (reg_req);
          #(offset * 2 * REG_HALF / 2 + 300);
          abort_transfer = 1;
          reg_rst_n = 1'b0;
          #(3 * 2 * REG_HALF + 1);
          check(!reg_ack && !reg_irq, "reg_ack and reg_irq low three edges into reg_rst_n");
          #(5 * 2 * REG_HALF - 1);
          reg_rst_n = 1'b1;
        end
      join
      abort_transfer = 0;
      reg_req = 1'b0;
      check(cpl_count - cpl_before <= 1, "at most one coupling access per transfer");
      // an access right at release is held, then served
      reg_xfer(1'b0, 10'h004, '0, value, latency);
      check(value == 32'h0, "IRQ_ENABLE reset by reg_rst_n");
      check(latency <= 6, $sformatf("access at release served after %0d cycles", latency));
      expect_read(10'h002, 32'h0, "LOADING reset by reg_rst_n");
      read_status(value);
      check(value[3:1] == 3'b000, "sticky bits reset by reg_rst_n");
    end
    load_coupling();

    phase = "reg_rst_n alone during an estimate: the estimate runs on";
    start_estimate(2, 32'h3);
    wait (accumulating);
    pulse_reg_reset();
    wait_reg_cycles(4);
    wait_estimate_end();
    read_status(value);
    check(value[1] == 1'b1, "estimate continues through reg_rst_n and sets done");
    check(solve_loading == 32'h3, "sampled LOADING kept through reg_rst_n");
    clear_status();

    phase = "both resets together with random phase, from any state";
    for (int trial = 0; trial < 6; trial++) begin
      ready_mode = READY_RANDOM;
      if (trial[0]) begin
        start_estimate(1, 32'h9);
        wait (solving || trial > 3);
      end
      #($urandom_range(8000));
      fork
        pulse_core_reset();
        begin
          #($urandom_range(6000));
          pulse_reg_reset();
        end
      join
      wait_reg_cycles(2);
      read_status(value);
      check(value == 32'h0000_0020, $sformatf("idle and stale after both resets 0x%08h", value));
      load_coupling();
    end
    run_estimate(4);

    $display("control unit bench: %0d checks, %0d errors, %0d frames, %0d words, %0d ties",
             checks, errors, frames_received, words_received, tie_count);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "control unit bench failed");
    end
    $finish;
  end

  // valid must drop from a register within three clk edges of rst_n falling
  task automatic measure_valid_drop();
    int edges;
    edges = 0;
    while (edges < 3) begin
      @(posedge clk);
      #1;
      edges++;
    end
    check(!dfe_coef_valid, "dfe_coef_valid low three clk edges after rst_n falls");
    repeat (5) begin
      @(posedge clk);
      #1;
      check(!dfe_coef_valid, "dfe_coef_valid stays low in reset");
    end
  endtask

  // arbiter ties, seen inside the control
  always @(posedge clk) begin
    if (core_rst_n && u_control.bist_edge && u_control.host_new && host_kind == HOST_START) begin
      tie_count++;
      #1;
      if (!(host_refused && u_control.bist_active)) begin
        tie_lost++;
      end
    end
  end

  always @(posedge host_req) begin
    host_req_count++;
  end

endmodule
