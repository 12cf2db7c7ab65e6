`timescale 1ns / 1ps

// Self-checking testbench of dpde, driven and observed only at its ports
module dpde_tb;
  import dpde_pkg::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         dfe_cap_valid;
  logic [511:0] dfe_cap_data;
  logic         dfe_coef_valid;
  logic         dfe_coef_first;
  logic         dfe_coef_last;
  logic [31:0]  dfe_coef_data;
  logic         dfe_coef_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;

  dpde dut (.*);

  // register map
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_COMMAND      = 10'h001;
  localparam logic [9:0] ADDR_LOADING      = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_LOAD_CYCLES  = 10'h005;
  localparam logic [9:0] ADDR_ACCUM_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_SOLVE_CYCLES = 10'h007;
  localparam logic [9:0] ADDR_COUPLING     = 10'h100;

  localparam logic [31:0] ID_VALUE     = 32'h4450_4445;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D9D_E001;

  // STATUS fields
  localparam logic [31:0] BUSY           = 32'h0000_0001;
  localparam logic [31:0] DONE           = 32'h0000_0002;
  localparam logic [31:0] ACCESS_ERROR   = 32'h0000_0004;
  localparam logic [31:0] START_REFUSED  = 32'h0000_0008;
  localparam logic [31:0] BIST_BUSY      = 32'h0000_0010;
  localparam logic [31:0] COUPLING_STALE = 32'h0000_0020;
  localparam logic [31:0] SINGULAR       = 32'h0000_FF00;
  localparam logic [31:0] STICKY         = DONE | ACCESS_ERROR | START_REFUSED;
  localparam logic [31:0] STATUS_UNUSED  = 32'hFFFF_00C0;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_MBIST_MODE   = 4'b0111;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // coefficient link ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_SPARSE = 4;
  localparam int READY_LOW    = 5;
  localparam int READY_MIXED  = 6;

  localparam int ACCUM_NOMINAL = PAS * SAMPLES * SLOT_CYCLES;
  localparam int ARM_MARGIN = 400;
  localparam int ACCUM_SLACK = 32;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;

  // run settings
  string   test_name;
  int      seed;
  real     period_ns;
  real     reg_period_ns;
  real     clk_high_ns;
  real     clk_low_ns;
  int      error_count;
  bit      checks_on;
  bit      tap_checks_on;
  string   phase;
  realtime deadline;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, phase, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic set_phase(input string name, input real limit_ns);
    phase = name;
    deadline = $realtime + limit_ns;
  endtask

  task automatic allow(input real limit_ns);
    deadline = $realtime + limit_ns;
  endtask

  // random numbers, one stream per user so that their patterns stay apart;
  // the states sit in one array because a simulator's optimizer once made
  // a scalar state local to each process, which restarted it on every edge
  localparam int RNG_MAIN = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_DFE = 2;
  localparam int RNG_HOST = 3;

  logic [63:0] rng_state [4];

  function automatic logic [31:0] next_random(input int stream);
    logic [63:0] state;
    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    rng_state[stream] = state;
    return state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random(RNG_MAIN) % limit);
  endfunction

  // The bench drives its clk-domain inputs and samples every output on the
  // falling edges, half a period away from the edges the design uses, so
  // no result depends on the order in which a simulator runs one time step.
  longint  clk_cycle;
  realtime clk_rise_time;
  realtime reg_rise_time;
  realtime tck_fall_time;
  realtime trst_fall_time;
  bit      tck_pause;
  bit      clocks_in_phase;
  bit      scan_clocks_stopped;
  real     tck_phase_ns;
  real     reg_phase_ns;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    clk_rise_time = $realtime;
  end

  always @(posedge reg_clk) reg_rise_time = $realtime;
  always @(negedge tck) tck_fall_time = $realtime;
  always @(negedge trst_n) trst_fall_time = $realtime;

  // In shift reg_clk is the same waveform as clk. Both may be stopped low
  // while test mode changes.
  task automatic run_clk();
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      if (clocks_in_phase)
        reg_clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      if (clocks_in_phase)
        reg_clk = 1'b0;
      wait (!scan_clocks_stopped);
      #(clk_low_ns);
    end
  endtask

  task automatic run_reg_clk();
    if (clocks_in_phase)
      return;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  endtask

  // tck may be held low between cycles, as IEEE 1149.1 allows
  task automatic run_tck();
    #(tck_phase_ns);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      wait (!tck_pause);
      #(TCK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic watchdog();
    forever begin
      #(500.0);
      if ($realtime > deadline) begin
        fail("time-out, no progress");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // case vectors

  logic [32:0]  case_config [2];
  logic [32:0]  case_coupling [COUPLING_WORDS];
  logic [512:0] case_capture [4 * SAMPLES];
  logic [32:0]  case_coef [COEF_WORDS];
  logic [8:0]   case_singular [1];
  int           case_count;
  logic [31:0]  case_loading;
  string        case_name;

  // a missing or short file leaves bit 32 (512, 8) set, which no hex line can
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing vector file ", path});
    else
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 2; i++)
      case_config[i] = {1'b1, 32'h0};
    for (int i = 0; i < COUPLING_WORDS; i++)
      case_coupling[i] = {1'b1, 32'h0};
    for (int i = 0; i < 4 * SAMPLES; i++)
      case_capture[i] = {1'b1, 512'h0};
    for (int i = 0; i < COEF_WORDS; i++)
      case_coef[i] = {1'b1, 32'h0};
    case_singular[0] = 9'h100;

    require_file({folder, "config.hex"});
    require_file({folder, "coupling.hex"});
    require_file({folder, "coef.hex"});
    require_file({folder, "singular.hex"});
    if (error_count != 0)
      finish_run();
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "coupling.hex"}, case_coupling);
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "singular.hex"}, case_singular);
    case_count = int'(case_config[0][31:0]);
    case_loading = case_config[1][31:0];
    if (case_config[0][32] || case_config[1][32] || case_count < 1 || case_count > 4)
      fail({"bad config.hex in ", folder});
    if (error_count != 0)
      finish_run();

    for (int c = 0; c < case_count; c++) begin
      string path;
      path = $sformatf("%scapture%0d.hex", folder, c);
      require_file(path);
      if (error_count != 0)
        finish_run();
      $readmemh(path, case_capture, SAMPLES * c, SAMPLES * c + SAMPLES - 1);
    end

    for (int i = 0; i < COUPLING_WORDS; i++)
      if (case_coupling[i][32]) begin
        fail({"short coupling.hex in ", folder});
        break;
      end
    for (int i = 0; i < COEF_WORDS; i++)
      if (case_coef[i][32]) begin
        fail({"short coef.hex in ", folder});
        break;
      end
    for (int i = 0; i < case_count * SAMPLES; i++)
      if (case_capture[i][512]) begin
        fail({"short capture file in ", folder});
        break;
      end
    if (case_singular[0][8])
      fail({"bad singular.hex in ", folder});
    if (error_count != 0)
      finish_run();
    note($sformatf("case %s: %0d captures, LOADING 0x%08h, singular 0x%02h",
                   name, case_count, case_loading, case_singular[0][7:0]));
  endtask

  // ---------------------------------------------------------------------
  // register port

  longint reg_req_cycle;
  longint reg_ack_cycle;
  int     reg_ack_wait;
  bit     reg_pending;
  bit     reg_latency_check;
  int     reg_local_wait_min;
  int     reg_local_wait_max;
  int     reg_coupling_wait_max;

  // One process drives the port. Tests post a request and wait for it, so
  // that the transfer sequence is compiled once rather than at every call.
  localparam int HOST_IDLE = 0;
  localparam int HOST_ACCESS = 1;
  localparam int HOST_WAIT_STATUS = 2;

  int          host_op;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [31:0] host_data;
  logic [31:0] host_mask;
  int          host_limit;
  string       host_what;
  logic [31:0] host_result;

  task automatic reg_access(input logic write, input logic [9:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    host_write = write;
    host_addr = addr;
    host_data = wdata;
    host_op = HOST_ACCESS;
    wait (host_op == HOST_IDLE);
    rdata = host_result;
  endtask

  // status copies follow the core within about ten reg_clk cycles
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int max_reg_cycles, input string what);
    host_mask = mask;
    host_data = value;
    host_limit = max_reg_cycles;
    host_what = what;
    host_op = HOST_WAIT_STATUS;
    wait (host_op == HOST_IDLE);
  endtask

  task automatic host_transfer(input logic write, input logic [9:0] addr,
                               input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req_cycle = clk_cycle;
    reg_pending = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    reg_ack_wait = waited;
    reg_ack_cycle = clk_cycle;
    repeat (next_random(RNG_HOST) % 3) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack dropped while the request was held");
    end
    reg_req = 1'b0;
    reg_pending = 1'b0;
    if (reg_latency_check) begin
      if (addr < ADDR_COUPLING && addr != ADDR_COMMAND &&
          (waited < reg_local_wait_min || waited > reg_local_wait_max))
        fail($sformatf("register 0x%03h acknowledged after %0d reg_clk cycles", addr, waited));
      if ((addr == ADDR_COMMAND || (addr >= ADDR_COUPLING && addr < 10'h200)) &&
          waited > reg_coupling_wait_max)
        fail($sformatf("register 0x%03h acknowledged after %0d reg_clk cycles", addr, waited));
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge stuck high after 0x%03h", addr));
    if (!write && addr == ADDR_STATUS && (rdata & STATUS_UNUSED) != 0)
      fail($sformatf("STATUS 0x%08h sets unused bits", rdata));
  endtask

  task automatic host_server();
    logic [31:0] status;
    realtime     limit;
    forever begin
      wait (host_op != HOST_IDLE);
      if (host_op == HOST_ACCESS) begin
        host_transfer(host_write, host_addr, host_data, host_result);
      end else begin
        limit = $realtime + host_limit * reg_period_ns;
        forever begin
          host_transfer(1'b0, ADDR_STATUS, 32'h0, status);
          if ((status & host_mask) == host_data)
            break;
          if ($realtime > limit) begin
            fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h",
                           host_what, status, host_data, host_mask));
            break;
          end
        end
        host_result = status;
      end
      host_op = HOST_IDLE;
    end
  endtask

  task automatic reg_write32(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read32(input logic [9:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read32(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, value, expected, mask));
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read32(ADDR_STATUS, value);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    wait_status(mask, value, 30, what);
  endtask

  task automatic clear_sticky();
    reg_write32(ADDR_STATUS, STICKY);
    expect_status(STICKY, 32'h0, "sticky bits cleared");
  endtask

  task automatic check_irq(input string what);
    logic [31:0] status;
    logic [31:0] enable;
    logic        expected;
    status_read(status);
    reg_read32(ADDR_IRQ_ENABLE, enable);
    expected = (status[1] & enable[0]) | ((status[2] | status[3]) & enable[1]);
    wait_reg(3);
    @(negedge reg_clk);
    if (reg_irq !== expected)
      fail($sformatf("%s: reg_irq %b with STATUS 0x%08h and IRQ_ENABLE 0x%08h",
                     what, reg_irq, status, enable));
  endtask

  task automatic write_coupling(input int first, input int last_word);
    int step;
    step = (last_word >= first) ? 1 : -1;
    for (int word = first; word != last_word + step; word += step)
      reg_write32(ADDR_COUPLING + 10'(word), case_coupling[word][31:0]);
  endtask

  task automatic load_coupling();
    allow(40000.0);
    write_coupling(0, COUPLING_WORDS - 1);
    expect_status(COUPLING_STALE, 32'h0, "coupling_stale after a full ascending load");
  endtask

  task automatic check_coupling_word(input int word, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read32(ADDR_COUPLING + 10'(word), value);
    if (value !== expected)
      fail($sformatf("%s: coupling word %0d reads 0x%08h, expected 0x%08h", what, word, value, expected));
  endtask

  // ---------------------------------------------------------------------
  // register port monitor: four-phase order, held read data, reset behaviour

  logic        monitor_req;
  logic        monitor_ack;
  logic [31:0] monitor_rdata;
  longint      reg_quiet_from;
  longint      reg_cycle;
  bit          reg_in_reset;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  always @(negedge reg_clk) begin
    if (checks_on) begin
      if ($isunknown(reg_ack) || $isunknown(reg_irq))
        fail("reg_ack or reg_irq unknown");
      if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown while acknowledged");
      if (!reg_in_reset) begin
        if (reg_ack && !monitor_ack && !monitor_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && monitor_ack && monitor_req)
          fail("reg_ack fell while the request was still high");
        if (reg_ack && monitor_ack && reg_rdata !== monitor_rdata)
          fail("reg_rdata changed while acknowledged");
      end else if (reg_cycle >= reg_quiet_from) begin
        if (reg_ack || reg_irq)
          fail("reg_ack or reg_irq high during the register reset");
      end
    end
    monitor_req = reg_req;
    monitor_ack = reg_ack;
    monitor_rdata = reg_rdata;
  end

  always @(reg_ack or reg_irq) begin
    if (checks_on && $realtime != reg_rise_time)
      fail("reg_ack or reg_irq changed away from a reg_clk edge");
  end

  // ---------------------------------------------------------------------
  // DFE capture stream at 491.52 MS/s with an irregular beat pattern

  int      stream_capture_id;
  int      stream_beat;
  bit      junk_on;
  real     dfe_rate;
  real     dfe_phase;
  longint  beat_first_cycle [4];
  longint  beat_last_cycle [4];
  realtime beat_last_time [4];
  int      captures_sent;
  bit      stream_abort;
  bit      dfe_quiet;

  always @(negedge clk) begin
    logic        beat;
    logic [31:0] noise;
    noise = next_random(RNG_DFE);
    dfe_phase += dfe_rate;
    beat = 1'b0;
    // a due beat is held back one cycle now and then, as a DFE's rate adapter does
    if (dfe_phase >= 1.0 && (dfe_phase >= 1.0 + dfe_rate || noise[2:0] != 3'd0)) begin
      beat = 1'b1;
      dfe_phase -= 1.0;
    end

    if (beat && stream_capture_id >= 0) begin
      dfe_cap_valid = 1'b1;
      dfe_cap_data = case_capture[SAMPLES * stream_capture_id + stream_beat][511:0];
      if (stream_beat == 0)
        beat_first_cycle[stream_capture_id] = clk_cycle;
      stream_beat++;
      if (stream_beat == SAMPLES) begin
        beat_last_cycle[stream_capture_id] = clk_cycle;
        beat_last_time[stream_capture_id] = $realtime + clk_low_ns;
        captures_sent = stream_capture_id + 1;
        stream_capture_id = -1;
      end
    end else if (dfe_quiet) begin
      dfe_cap_valid = 1'b0;
      dfe_cap_data = '0;
    end else begin
      dfe_cap_valid = beat && junk_on;
      dfe_cap_data = {16{noise}};
    end
  end

  task automatic stream_captures(input int count);
    for (int c = 0; c < count; c++) begin
      if (c > 0) begin
        // junk beats while the previous capture accumulates must be ignored
        junk_on = 1'b1;
        wait (clk_cycle >= beat_last_cycle[c - 1] + ACCUM_NOMINAL - 100);
        junk_on = 1'b0;
        wait (clk_cycle >= beat_last_cycle[c - 1] + ACCUM_NOMINAL + ARM_MARGIN);
      end
      if (!stream_abort) begin
        stream_beat = 0;
        stream_capture_id = c;
        wait (stream_capture_id < 0);
      end
    end
    junk_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_abort = 1'b1;
    stream_capture_id = -1;
  endtask

  // ---------------------------------------------------------------------
  // coefficient link: ready driver and word checker in one process, so that
  // the ready pattern sees the word count of the same edge

  int          ready_mode;
  int          ready_stall;
  logic        ready_toggle;
  int          hold_last_cycles;
  int          mixed_pattern;
  int          mixed_left;
  bit          frame_open;
  bit          link_idle_expected;
  int          word_index;
  int          words_taken;
  int          frames_done;
  longint      frame_end_cycle;
  realtime     frame_end_time;
  logic [31:0] expect_coef [COEF_WORDS];
  bit          check_coef_data;
  logic        link_prev_valid;
  logic        link_prev_ready;
  logic [33:0] link_prev_word;
  longint      core_fall_cycle;
  bit          core_fall_pending;
  longint      core_quiet_from;

  function automatic logic next_ready();
    logic [31:0] r;
    r = next_random(RNG_READY);
    if (hold_last_cycles > 0 && word_index == COEF_WORDS - 1) begin
      if (dfe_coef_valid)
        hold_last_cycles--;
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_RANDOM: return r[0];
      READY_SPARSE: return r[3:0] == 4'd0;
      READY_TOGGLE: begin
        ready_toggle = ~ready_toggle;
        return ready_toggle;
      end
      READY_STALLS: begin
        if (ready_stall > 0) begin
          ready_stall--;
          return 1'b0;
        end
        if (r[7:0] == 8'd0) begin
          ready_stall = 1 + int'(r[16:8]);
          return 1'b0;
        end
        return r[9:8] != 2'd0;
      end
      READY_MIXED: begin
        if (mixed_left == 0) begin
          mixed_pattern = int'(r[18:16]) % 5;
          mixed_left = 16 + int'(r[27:20]);
        end
        mixed_left--;
        case (mixed_pattern)
          0: return 1'b1;
          1: return r[0];
          2: return r[3:0] == 4'd0;
          3: begin
            ready_toggle = ~ready_toggle;
            return ready_toggle;
          end
          default: return 1'b0;
        endcase
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void take_word();
    if (!frame_open) begin
      fail($sformatf("coefficient word 0x%08h taken with no estimate due", dfe_coef_data));
      return;
    end
    if (captures_sent < case_count)
      fail("coefficient word taken before the last capture was sent");
    if (dfe_coef_first) begin
      if (word_index != 0)
        fail($sformatf("dfe_coef_first on word %0d of a frame", word_index));
      word_index = 0;
    end else if (word_index == 0) begin
      fail("frame starts without dfe_coef_first");
    end
    if (dfe_coef_last !== (word_index == COEF_WORDS - 1))
      fail($sformatf("dfe_coef_last is %b on word %0d", dfe_coef_last, word_index));
    if (check_coef_data && dfe_coef_data !== expect_coef[word_index])
      fail($sformatf("coefficient word %0d (PA %0d term %0d) is 0x%08h, expected 0x%08h",
                     word_index, word_index / TERMS, word_index % TERMS,
                     dfe_coef_data, expect_coef[word_index]));
    words_taken++;
    word_index++;
    if (word_index == COEF_WORDS) begin
      word_index = 0;
      frames_done++;
      frame_open = 1'b0;
      link_idle_expected = 1'b1;
      frame_end_cycle = clk_cycle;
      frame_end_time = $realtime;
    end
  endfunction

  always @(negedge clk) begin
    dfe_coef_ready = next_ready();
    if (checks_on) begin
      if ($isunknown(dfe_coef_valid))
        fail("dfe_coef_valid unknown");
      if (dfe_coef_valid && $isunknown({dfe_coef_first, dfe_coef_last, dfe_coef_data}))
        fail("coefficient word unknown while valid");

      if (link_prev_valid && !link_prev_ready && !core_fall_pending) begin
        if (!dfe_coef_valid)
          fail("dfe_coef_valid dropped before the word was taken");
        else if ({dfe_coef_first, dfe_coef_last, dfe_coef_data} !== link_prev_word)
          fail("coefficient word changed while stalled");
      end

      // valid drops from a register two cycles after rst_n falls
      if (core_fall_pending && clk_cycle == core_quiet_from) begin
        core_fall_pending = 1'b0;
        frame_open = 1'b0;
        word_index = 0;
        link_idle_expected = 1'b1;
      end

      if (link_idle_expected && dfe_coef_valid && !core_fall_pending)
        fail("dfe_coef_valid high with no frame due");

      if (dfe_coef_valid && dfe_coef_ready)
        take_word();
    end
    link_prev_valid = dfe_coef_valid;
    link_prev_ready = dfe_coef_ready;
    link_prev_word = {dfe_coef_first, dfe_coef_last, dfe_coef_data};
  end

  always @(dfe_coef_valid or dfe_coef_first or dfe_coef_last or dfe_coef_data) begin
    if (checks_on && $realtime != clk_rise_time)
      fail("coefficient link output changed away from a clk edge");
  end

  // ---------------------------------------------------------------------
  // resets

  // rst_n falls lead_ns before a clk edge and is held for the given cycles
  task automatic core_reset(input int cycles, input real lead_ns);
    @(posedge clk);
    #(period_ns - lead_ns);
    core_reset_assert();
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // the monitor expects valid low from the third edge after the fall
  task automatic core_reset_assert();
    rst_n = 1'b0;
    stop_stream();
    core_fall_pending = 1'b1;
    core_quiet_from = clk_cycle + 3;
    if ($realtime == clk_rise_time)
      core_quiet_from = clk_cycle + 2;
  endtask

  // reg_rst_n falls 1 ns after a reg_clk edge
  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    reg_quiet_from = reg_cycle + 3;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #(1.0);
    reg_reset_assert();
    #(cycles * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
  endtask

  task automatic power_up();
    logic out;
    set_phase("power-up", 2000.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    reg_in_reset = 1'b1;
    reg_quiet_from = 1 << 30;
    wait_reg(12);
    #(random_below(4000) / 1000.0);
    trst_n = 1'b1;
    #(random_below(4000) / 1000.0);
    reg_rst_n = 1'b1;
    #(random_below(4000) / 1000.0);
    rst_n = 1'b1;
    wait_reg(4);
    @(negedge reg_clk);
    reg_in_reset = 1'b0;
    monitor_req = reg_req;
    monitor_ack = reg_ack;
    link_prev_valid = dfe_coef_valid;
    link_prev_ready = dfe_coef_ready;
    link_idle_expected = 1'b1;
    checks_on = 1'b1;
    tap_checks_on = 1'b1;
    reg_latency_check = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after power-up");
    expect_status('1, COUPLING_STALE, "STATUS after power-up");
    tap_step(1'b0, 1'b0, out);
  endtask

  // ---------------------------------------------------------------------
  // TAP

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
    TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  realtime    tap_update_time;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // reference state machine, and tdo low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_checks_on) begin
        if ($isunknown(tdo))
          fail("tdo unknown");
        else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo high in TAP state %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(tdo) begin
    if (tap_checks_on && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail("tdo changed away from a falling tck edge");
  end

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset_by_tms();
    logic out;
    repeat (5)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // from Run-Test/Idle to Run-Test/Idle, through one server process as for
  // the register port; pause holds tck low before Update-IR
  localparam int SCAN_IDLE = 0;
  localparam int SCAN_IR = 1;
  localparam int SCAN_DR = 2;

  int           scan_op;
  int           scan_length;
  bit           scan_pause;
  logic [127:0] scan_data;
  logic [127:0] scan_result;

  task automatic tap_load_ir(input logic [3:0] code, output logic [3:0] captured,
                             input bit pause = 1'b0);
    scan_length = 4;
    scan_data = {124'h0, code};
    scan_pause = pause;
    scan_op = SCAN_IR;
    wait (scan_op == SCAN_IDLE);
    captured = scan_result[3:0];
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_load_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b, the low bits must be 01", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [127:0] data_in,
                              output logic [127:0] data_out);
    scan_length = length;
    scan_data = data_in;
    scan_pause = 1'b0;
    scan_op = SCAN_DR;
    wait (scan_op == SCAN_IDLE);
    data_out = scan_result;
  endtask

  task automatic scan_server();
    logic out;
    forever begin
      wait (scan_op != SCAN_IDLE);
      scan_result = '0;
      tap_step(1'b1, 1'b0, out);
      if (scan_op == SCAN_IR)
        tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < scan_length; i++) begin
        tap_step(i == scan_length - 1, scan_data[i], out);
        scan_result[i] = out;
      end
      if (scan_pause)
        tck_pause = 1'b1;
      tap_step(1'b1, 1'b0, out);
      tap_update_time = $realtime;
      tap_step(1'b0, 1'b0, out);
      scan_op = SCAN_IDLE;
    end
  endtask

  task automatic tap_check_idcode(input string what);
    logic [127:0] value;
    tap_shift_dr(32, 128'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads 0x%08h", what, value[31:0]));
  endtask

  // MBIST_STATUS: bit 0 done, 1 refused, 2+m fail of macro m, 16+8m first failing address
  task automatic mbist_status(output logic [127:0] value);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(128, 128'h0, value);
    if (value[0] === 1'b0 && value[127:1] !== '0)
      fail($sformatf("MBIST_STATUS 0x%032h shows results while done is low", value));
  endtask

  task automatic mbist_wait_done(output logic [127:0] value);
    realtime limit;
    limit = $realtime + 50000 * period_ns + 10 * 128 * TCK_PERIOD_NS;
    do begin
      tap_shift_dr(128, 128'h0, value);
      if (value[0] === 1'b0 && value[127:1] !== '0)
        fail($sformatf("MBIST_STATUS 0x%032h shows results while done is low", value));
    end while (value[0] !== 1'b1 && $realtime < limit);
    if (value[0] !== 1'b1)
      fail("BIST never reported done");
  endtask

  task automatic mbist_set_mode(input logic [12:0] mode);
    logic [127:0] ignored;
    tap_instruction(IR_MBIST_MODE);
    tap_shift_dr(13, {115'h0, mode}, ignored);
  endtask

  // one run: expect the given fail flags and first failing address of the flagged macro
  task automatic mbist_run(input logic [13:0] expected_fail, input int fail_macro,
                           input logic [7:0] fail_address, input string what);
    logic [127:0] value;
    realtime      started;
    logic [31:0]  status;
    set_phase({"BIST ", what}, 200000.0);
    tap_instruction(IR_MBIST_RUN);
    started = tap_update_time;
    wait_status(BIST_BUSY, BIST_BUSY, 30, {what, ": bist_busy during BIST"});
    tap_instruction(IR_MBIST_STATUS);
    mbist_wait_done(value);
    note($sformatf("BIST %s: done within %0.0f ns (%0.0f clk cycles, bound only)", what,
                   $realtime - started, ($realtime - started) / period_ns));
    if (($realtime - started) > 50000 * period_ns + 3 * 140 * TCK_PERIOD_NS)
      fail({what, ": BIST longer than 50,000 cycles"});
    if (value[1] !== 1'b0)
      fail({what, ": BIST refused"});
    if (value[15:2] !== expected_fail)
      fail($sformatf("%s: fail flags %014b, expected %014b", what, value[15:2], expected_fail));
    if (fail_macro >= 0 && value[16 + 8 * fail_macro +: 8] !== fail_address)
      fail($sformatf("%s: macro %0d first failing address 0x%02h, expected 0x%02h", what,
                     fail_macro, value[16 + 8 * fail_macro +: 8], fail_address));
    expect_status(BIST_BUSY | COUPLING_STALE | BUSY, COUPLING_STALE, {what, ": STATUS after BIST"});
  endtask

  // ---------------------------------------------------------------------
  // estimates

  longint command_req_cycle;
  longint command_ack_cycle;

  // the capture unit is armed before COMMAND is acknowledged, so the first
  // capture streams right after the acknowledge
  task automatic start_estimate(input int count);
    logic [31:0] status;
    junk_on = 1'b0;
    stream_abort = 1'b0;
    captures_sent = 0;
    for (int i = 0; i < COEF_WORDS; i++)
      expect_coef[i] = case_coef[i][31:0];
    wait_clk(4);
    link_idle_expected = 1'b0;
    frame_open = 1'b1;
    word_index = 0;
    reg_write32(ADDR_COMMAND, 32'(count));
    command_req_cycle = reg_req_cycle;
    command_ack_cycle = reg_ack_cycle;
    fork
      stream_captures(count);
    join_none
    wait_status(BUSY | START_REFUSED, BUSY, 30, "estimate accepted");
  endtask

  task automatic wait_frame(input int frames_before, input int count);
    set_phase($sformatf("estimate of %s", case_name),
              (count * (ACCUM_NOMINAL + 3000) + 150000) * period_ns);
    wait (frames_done != frames_before);
  endtask

  // LOAD_CYCLES of a capture armed by COMMAND, read during its accumulation
  task automatic check_first_load(output logic [31:0] load);
    wait (captures_sent >= 1);
    wait_reg(30);
    reg_read32(ADDR_LOAD_CYCLES, load);
    if (load > beat_last_cycle[0] - command_req_cycle + 4 ||
        load + 4 < beat_last_cycle[0] - command_ack_cycle)
      fail($sformatf("LOAD_CYCLES %0d outside %0d..%0d", load,
                     beat_last_cycle[0] - command_ack_cycle, beat_last_cycle[0] - command_req_cycle));
  endtask

  // ACCUM_CYCLES and SOLVE_CYCLES against the bench's own view of the last capture
  task automatic check_counters(input int count, output logic [31:0] accum, output logic [31:0] solve_time);
    longint span;
    reg_read32(ADDR_ACCUM_CYCLES, accum);
    reg_read32(ADDR_SOLVE_CYCLES, solve_time);
    span = frame_end_cycle - beat_last_cycle[count - 1];
    if (accum[31:20] != 0 || solve_time[31:20] != 0)
      fail("cycle counters wider than 20 bits");
    if (accum < ACCUM_NOMINAL - SLOT_CYCLES)
      fail($sformatf("ACCUM_CYCLES %0d below the %0d-cycle slot schedule", accum, ACCUM_NOMINAL));
    if (accum + solve_time > span + 4 || accum + solve_time + 64 < span)
      fail($sformatf("ACCUM_CYCLES %0d + SOLVE_CYCLES %0d against %0d cycles from the last beat to the last word",
                     accum, solve_time, span));
  endtask

  // one whole estimate of the loaded case, coupling already written
  task automatic run_estimate(input string what);
    int          frames_before;
    logic [31:0] load;
    logic [31:0] accum;
    logic [31:0] solve_time;
    logic [31:0] status;
    set_phase({"start ", what}, 20000.0);
    reg_write32(ADDR_LOADING, case_loading);
    clear_sticky();
    frames_before = frames_done;
    start_estimate(case_count);
    check_first_load(load);
    expect_status(BUSY | DONE, BUSY, {what, ": busy while accumulating"});
    wait_frame(frames_before, case_count);
    set_phase({"finish ", what}, 20000.0);
    expect_status(BUSY | DONE | SINGULAR, DONE | (32'(case_singular[0][7:0]) << 8),
                  {what, ": STATUS after the frame"});
    check_counters(case_count, accum, solve_time);
    note($sformatf("%s: load %0d, accumulation %0d, solve and return %0d cycles",
                   what, load, accum, solve_time));
  endtask

  // ---------------------------------------------------------------------
  // run: workload

  task automatic test_workload();
    int          frames_before;
    logic [31:0] second_load;
    logic [31:0] first_accum;
    longint      accum_gap;
    logic [31:0] load;
    logic [31:0] last_load;
    logic [31:0] accum;
    logic [31:0] solve_time;
    realtime     window_from;
    realtime     window_to;
    power_up();
    load_case("workload");
    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    reg_expect(ADDR_LOADING, case_loading, '1, "LOADING");
    clear_sticky();
    check_irq("idle");

    ready_mode = READY_RANDOM;
    set_phase("workload start", 20000.0);
    frames_before = frames_done;
    start_estimate(case_count);
    check_first_load(load);
    expect_status(BUSY | DONE, BUSY, "busy in the first accumulation");
    if (reg_irq !== 1'b0)
      fail("reg_irq high before the estimate ended");
    set_phase("workload accumulation", 4 * (ACCUM_NOMINAL + 3000) * period_ns);
    // The second capture was armed LOAD_CYCLES before its last beat, right
    // after the first accumulation ended, so ACCUM_CYCLES is bounded by the
    // time from the first capture's last beat to that arming. ACCUM_CYCLES
    // counts while an accumulation runs, so it is read during the load.
    wait (stream_capture_id == 1);
    wait_reg(20);
    reg_read32(ADDR_ACCUM_CYCLES, first_accum);
    wait (captures_sent >= 2);
    wait_reg(30);
    reg_read32(ADDR_LOAD_CYCLES, second_load);
    accum_gap = beat_last_cycle[1] - second_load - beat_last_cycle[0] - first_accum;
    note($sformatf("first accumulation %0d cycles, %0d cycles short of the span from its last beat to the next arming",
                   first_accum, accum_gap));
    if (accum_gap < 0 || accum_gap > ACCUM_SLACK)
      fail($sformatf("ACCUM_CYCLES %0d against %0d cycles from the last beat to the next arming",
                     first_accum, beat_last_cycle[1] - second_load - beat_last_cycle[0]));
    wait_clk(ACCUM_NOMINAL / 2);
    expect_status(BUSY | DONE | START_REFUSED | ACCESS_ERROR, BUSY, "busy in the second accumulation");
    wait_frame(frames_before, case_count);

    set_phase("workload results", 20000.0);
    expect_status(BUSY | DONE | SINGULAR, DONE | (32'(case_singular[0][7:0]) << 8), "STATUS after the workload");
    check_counters(case_count, accum, solve_time);
    reg_read32(ADDR_LOAD_CYCLES, last_load);
    if (last_load < beat_last_cycle[case_count - 1] - beat_first_cycle[case_count - 1])
      fail($sformatf("LOAD_CYCLES %0d shorter than the last capture's own beats", last_load));
    check_irq("done");
    if (reg_irq !== 1'b1)
      fail("reg_irq low after the estimate ended with IRQ_ENABLE bit 0 set");
    reg_write32(ADDR_STATUS, DONE);
    check_irq("done cleared");

    // the second capture's accumulation, trimmed at both ends, for power analysis
    window_from = beat_last_time[1] + 50 * period_ns;
    window_to = beat_last_time[1] + (accum - 50) * period_ns;
    $display("FIGURE capture_cycles %0d", accum);
    $display("FIGURE load_cycles %0d", load);
    $display("FIGURE solve_cycles %0d", solve_time);
    $display("FIGURE accum_from_ns %0d", longint'(window_from));
    $display("FIGURE accum_to_ns %0d", longint'(window_to));
    note($sformatf("workload: %0d words taken, last capture load %0d cycles", words_taken, last_load));
  endtask

  // ---------------------------------------------------------------------
  // runs: the one-capture cases, each with its own ready pattern

  task automatic test_single();
    power_up();
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    load_case("single");
    ready_mode = READY_STALLS;
    load_coupling();
    run_estimate("single");
    check_irq("single done");
  endtask

  // singular bits go from all PAs to PA 3 alone to none; the envelope
  // case is nearly singular, so its words show any rounding error of the solver
  task automatic test_cases();
    string names [4];
    int    patterns [4];
    names = '{"zero", "partial", "fullscale", "envelope"};
    patterns = '{READY_TOGGLE, READY_SPARSE, READY_HIGH, READY_RANDOM};
    power_up();
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    for (int i = 0; i < 4; i++) begin
      load_case(names[i]);
      ready_mode = patterns[i];
      load_coupling();
      run_estimate(names[i]);
      check_irq({names[i], " done"});
    end
  endtask

  // ready rises while word 0 is shown, then switches pattern every few
  // dozen cycles; the last word is held back while busy is checked
  task automatic test_link();
    int frames_before;
    power_up();
    load_case("single");
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    clear_sticky();
    ready_mode = READY_LOW;
    hold_last_cycles = 400;
    frames_before = frames_done;
    set_phase("link", 20000.0);
    start_estimate(1);
    wait (captures_sent >= 1);
    set_phase("link frame", (ACCUM_NOMINAL + 150000) * period_ns);
    wait (dfe_coef_valid === 1'b1);
    wait_clk(3);
    ready_mode = READY_MIXED;
    wait (words_taken - 72 * frames_before >= COEF_WORDS - 1);
    wait_clk(50);
    expect_status(BUSY | DONE, BUSY, "busy while the last word waits");
    wait_frame(frames_before, 1);
    set_phase("link results", 20000.0);
    expect_status(BUSY | DONE | SINGULAR, DONE | (32'(case_singular[0][7:0]) << 8), "STATUS after the frame");
    ready_mode = READY_HIGH;
    wait_clk(200);
    if (words_taken != COEF_WORDS * frames_done)
      fail($sformatf("%0d words taken in %0d frames", words_taken, frames_done));
  endtask

  // Counts 2 and 3 take the first captures of the workload. The model gives
  // no coefficients for them, so the frame is checked for its order, its
  // timing against the captures sent, STATUS and the counters.
  task automatic test_counts();
    int          frames_before;
    logic [31:0] accum;
    logic [31:0] solve_time;
    power_up();
    load_case("workload");
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    ready_mode = READY_RANDOM;
    check_coef_data = 1'b0;
    for (int count = 2; count <= 3; count++) begin
      set_phase($sformatf("count %0d", count), 20000.0);
      clear_sticky();
      case_count = count;
      frames_before = frames_done;
      start_estimate(count);
      wait_frame(frames_before, count);
      set_phase($sformatf("count %0d results", count), 20000.0);
      expect_status(BUSY | DONE | START_REFUSED, DONE, $sformatf("STATUS after an estimate of %0d captures", count));
      check_counters(count, accum, solve_time);
      note($sformatf("count %0d: accumulation %0d, solve and return %0d cycles", count, accum, solve_time));
    end
  endtask

  // ---------------------------------------------------------------------
  // run: resets alone, together and swept over a coupling transfer

  // first reg_clk edge at which a core access may follow rst_n's release
  task automatic wait_core_release();
    wait_clk(3);
  endtask

  int sweep_refused;
  int sweep_served;
  int sweep_refused_written;

  // rst_n over a coupling write or read, asserted 'offset' clk cycles after the request
  task automatic core_reset_in_transfer(input int offset, input bit write, input int word);
    logic [31:0] original;
    logic [31:0] readback;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    original = case_coupling[word][31:0];
    data = ~original;
    clear_sticky();
    fork
      reg_access(write, ADDR_COUPLING + 10'(word), data, value);
      begin
        wait (reg_pending);
        wait_clk(offset);
        #(0.3 * period_ns);
        core_reset_assert();
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
      end
    join
    wait_core_release();
    status_read(status);
    if (status[2])
      sweep_refused++;
    else
      sweep_served++;
    if (status[3])
      fail("start_refused set by a coupling access");
    reg_read32(ADDR_COUPLING + 10'(word), readback);
    if (reg_ack_wait > reg_coupling_wait_max)
      fail("coupling read after rst_n was slow");
    if (write) begin
      if (!status[2] && readback !== data)
        fail($sformatf("rst_n at cycle %0d: write not refused, but the word reads 0x%08h", offset, readback));
      if (readback !== data && readback !== original)
        fail($sformatf("rst_n at cycle %0d: cut write left 0x%08h", offset, readback));
      if (status[2] && readback === data)
        sweep_refused_written++;
    end else begin
      if (status[2] && value !== 32'h0)
        fail($sformatf("rst_n at cycle %0d: refused read returned 0x%08h", offset, value));
      if (!status[2] && value !== original)
        fail($sformatf("rst_n at cycle %0d: read returned 0x%08h, expected 0x%08h", offset, value, original));
      if (readback !== original)
        fail($sformatf("rst_n at cycle %0d: a read changed the word to 0x%08h", offset, readback));
    end
    reg_write32(ADDR_COUPLING + 10'(word), original);
  endtask

  // reg_rst_n over a coupling write; the host either drops its request or holds it
  task automatic reg_reset_in_transfer(input int offset, input bit hold_request, input int word);
    logic [31:0] original;
    logic [31:0] data;
    logic [31:0] readback;
    int          waited;
    original = case_coupling[word][31:0];
    data = original ^ 32'h5A5A_0F0F;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_COUPLING + 10'(word);
    reg_wdata = data;
    wait_reg(offset);
    #(1.0);
    reg_reset_assert();
    if (!hold_request)
      reg_req = 1'b0;
    #(REG_RESET_CYCLES * reg_period_ns);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_in_reset = 1'b0;
    monitor_ack = reg_ack;
    monitor_req = reg_req;
    if (hold_request) begin
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 400) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1)
        fail("request held through reg_rst_n never acknowledged");
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 400) begin
        @(negedge reg_clk);
        waited++;
      end
    end
    // an access in the first cycle after the release must be served
    reg_read32(ADDR_COUPLING + 10'(word), readback);
    if (hold_request && readback !== data)
      fail($sformatf("reg_rst_n at cycle %0d: held write not performed, word reads 0x%08h", offset, readback));
    if (!hold_request && readback !== data && readback !== original)
      fail($sformatf("reg_rst_n at cycle %0d: word reads 0x%08h", offset, readback));
    reg_write32(ADDR_COUPLING + 10'(word), original);
  endtask

  task automatic test_resets();
    int          frames_before;
    int          words_before;
    int          cut_at;
    int          transfer_cycles;
    logic [31:0] value;
    logic [31:0] status;
    logic [3:0]  captured;
    logic [127:0] bits;
    logic        out;
    power_up();
    load_case("single");
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    clear_sticky();
    ready_mode = READY_RANDOM;

    // rst_n during an accumulation abandons the estimate
    set_phase("rst_n during accumulation", 20000.0);
    start_estimate(1);
    wait (captures_sent >= 1);
    wait_clk(2000);
    core_reset(CORE_RESET_CYCLES, 0.2 * period_ns);
    wait_core_release();
    reg_write32(ADDR_COUPLING, case_coupling[0][31:0]);
    expect_status(BUSY | ACCESS_ERROR | COUPLING_STALE | START_REFUSED, COUPLING_STALE,
                  "after rst_n during accumulation");
    reg_expect(ADDR_LOADING, case_loading, '1, "LOADING kept over rst_n");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE kept over rst_n");
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED, START_REFUSED, "START with coupling_stale after rst_n");
    check_irq("start refused");

    // rst_n just before a clk edge after some words of the frame
    set_phase("rst_n in the frame", 20000.0);
    load_coupling();
    clear_sticky();
    cut_at = 20 + random_below(40);
    start_estimate(1);
    wait_frame_words(cut_at);
    words_before = words_taken - cut_at;
    core_reset(CORE_RESET_CYCLES, 0.05);
    note($sformatf("frame cut by rst_n after %0d words", words_taken - words_before));
    wait_core_release();
    expect_status(BUSY | DONE | COUPLING_STALE, COUPLING_STALE, "after rst_n in the frame");

    // again with the output buffer full and ready low, so valid must drop untaken
    set_phase("rst_n in a stalled frame", 20000.0);
    load_coupling();
    clear_sticky();
    start_estimate(1);
    wait_frame_words(10 + random_below(50));
    ready_mode = READY_LOW;
    wait_clk(6);
    core_reset(CORE_RESET_CYCLES, 0.05);
    ready_mode = READY_RANDOM;
    wait_core_release();
    expect_status(BUSY | DONE | COUPLING_STALE, COUPLING_STALE, "after rst_n in a stalled frame");

    // rst_n alone swept over each clk cycle of a coupling write and read
    set_phase("rst_n over coupling transfers", 200000.0);
    reg_write32(ADDR_COUPLING + 10'd77, case_coupling[77][31:0]);
    transfer_cycles = int'(reg_ack_cycle - reg_req_cycle) + 8;
    note($sformatf("a coupling write takes %0d reg_clk cycles to its acknowledge", reg_ack_wait));
    for (int offset = 0; offset <= transfer_cycles; offset++)
      core_reset_in_transfer(offset, 1'b1, (offset * 37 + 11) % COUPLING_WORDS);
    for (int offset = 0; offset <= transfer_cycles; offset++)
      core_reset_in_transfer(offset, 1'b0, (offset * 53 + 5) % COUPLING_WORDS);
    note($sformatf("rst_n over coupling transfers: %0d refused (%0d of them writes that still changed the word), %0d served, offsets 0 to %0d",
                   sweep_refused, sweep_refused_written, sweep_served, transfer_cycles));

    // a COUPLING access while rst_n is held is refused
    set_phase("coupling access in rst_n", 20000.0);
    clear_sticky();
    fork
      begin
        @(posedge clk);
        core_reset_assert();
        wait_reg(40);
        rst_n = 1'b1;
      end
      begin
        wait_reg(4);
        reg_write32(ADDR_COUPLING + 10'd9, ~case_coupling[9][31:0]);
        reg_read32(ADDR_COUPLING + 10'd10, value);
        if (value !== 32'h0)
          fail("coupling read in rst_n returned data");
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID read in rst_n");
        reg_write32(ADDR_COMMAND, 32'h1);
      end
    join
    expect_status(BUSY | START_REFUSED, START_REFUSED, "START in rst_n refused");
    expect_status(ACCESS_ERROR, ACCESS_ERROR, "coupling access in rst_n refused");
    wait_core_release();
    check_coupling_word(9, case_coupling[9][31:0], "refused write in rst_n");

    // reg_rst_n alone swept over a coupling write, request dropped or held
    set_phase("reg_rst_n over coupling transfers", 100000.0);
    for (int offset = 0; offset <= reg_ack_wait + 3 && offset < 16; offset++) begin
      reg_reset_in_transfer(offset, 1'b0, (offset * 29 + 3) % COUPLING_WORDS);
      reg_reset_in_transfer(offset, 1'b1, (offset * 31 + 7) % COUPLING_WORDS);
    end

    // reg_rst_n in a local register read, and a request raised inside the reset
    set_phase("reg_rst_n in a register read", 20000.0);
    reg_write32(ADDR_LOADING, 32'h1234_5678);
    reg_write32(ADDR_IRQ_ENABLE, 32'h2);
    reg_write32(ADDR_COMMAND, 32'h0);
    expect_status(START_REFUSED, START_REFUSED, "START with count 0");
    wait_reg(3);
    @(negedge reg_clk);
    if (reg_irq !== 1'b1)
      fail("reg_irq low with start_refused and IRQ_ENABLE bit 1");
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_LOADING;
    @(posedge reg_clk);
    #(1.0);
    reg_reset_assert();
    #(REG_RESET_CYCLES * reg_period_ns);
    reg_rst_n = 1'b1;
    // the request stays high through the reset and is served after it
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_in_reset = 1'b0;
    if (reg_rdata !== 32'h0)
      fail($sformatf("LOADING reads 0x%08h after reg_rst_n", reg_rdata));
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    @(negedge reg_clk);
    monitor_ack = 1'b0;
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reg_rst_n");
    expect_status(STICKY, 32'h0, "sticky bits after reg_rst_n");
    expect_status(COUPLING_STALE, COUPLING_STALE, "coupling_stale kept over reg_rst_n");

    // reg_rst_n alone at its minimum length, access in the first cycle after
    reg_reset(REG_RESET_CYCLES);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID right after reg_rst_n");

    // trst_n in a DR shift; the next access starts on the first tck edge after release
    set_phase("trst_n in a shift", 20000.0);
    tap_reset_by_tms();
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat (5)
      tap_step(1'b0, 1'b1, out);
    @(posedge tck);
    #(2.0);
    trst_n = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    #(TCK_PERIOD_NS / 2.0 - 2.0);
    trst_n = 1'b1;
    @(posedge tck);
    // TMS 0, 1, 1, 0, 0 reaches Shift-IR only if that first edge counted
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_BYPASS[i], captured[i]);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR shift right after trst_n captured %b", captured));
    tap_shift_dr(8, 128'hA5, bits);
    if (bits[7:0] !== 8'h4A)
      fail($sformatf("BYPASS after trst_n shifted 0x%02h out of 0xA5", bits[7:0]));
    // trst_n alone at 10 ns leaves IDCODE selected
    @(negedge tck);
    #(3.0);
    trst_n = 1'b0;
    #(10.0);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_check_idcode("after a 10 ns trst_n");

    // all three resets together at their minimum lengths, during a capture
    // load, a coupling transfer and a TAP shift
    set_phase("all resets together", 50000.0);
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    clear_sticky();
    start_estimate(1);
    wait_clk(100 + random_below(200));
    fork
      begin
        @(posedge reg_clk);
        #(1.0);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_COUPLING + 10'd3;
      end
      begin
        tap_load_ir(IR_IDCODE, captured);
        tap_shift_dr(32, 128'h0, bits);
      end
      begin
        wait_reg(2);
        #(random_below(30000) / 1000.0);
        core_reset_assert();
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
      end
      begin
        wait_reg(2);
        #(random_below(30000) / 1000.0);
        reg_reset_assert();
        reg_req = 1'b0;
        #(REG_RESET_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
        @(negedge reg_clk);
        reg_in_reset = 1'b0;
        monitor_ack = reg_ack;
        monitor_req = reg_req;
      end
      begin
        wait_reg(2);
        #(random_below(30000) / 1000.0);
        trst_n = 1'b0;
        #(TCK_PERIOD_NS);
        trst_n = 1'b1;
      end
    join
    tap_reset_by_tms();
    tap_check_idcode("after all resets");
    wait_core_release();
    expect_status('1, COUPLING_STALE, "STATUS after all resets");
    reg_expect(ADDR_LOADING, 32'h0, '1, "LOADING after all resets");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after all resets");

    // a full estimate must follow, its frame starting on word 0 with dfe_coef_first,
    // while reg_rst_n alone hits its accumulation
    set_phase("estimate after the resets", 20000.0);
    reg_write32(ADDR_IRQ_ENABLE, 32'h1);
    load_coupling();
    reg_write32(ADDR_LOADING, case_loading);
    clear_sticky();
    frames_before = frames_done;
    start_estimate(1);
    wait (captures_sent >= 1);
    wait_clk(5000);
    reg_reset(REG_RESET_CYCLES);
    expect_status(BUSY, BUSY, "estimate runs on over reg_rst_n");
    wait_frame(frames_before, 1);
    expect_status(BUSY | DONE | SINGULAR, DONE | (32'(case_singular[0][7:0]) << 8),
                  "STATUS after the estimate that followed the resets");

    // rst_n after a finished estimate must not set done again
    set_phase("rst_n after an estimate", 20000.0);
    reg_write32(ADDR_STATUS, DONE);
    expect_status(DONE, 32'h0, "done cleared before rst_n");
    core_reset(CORE_RESET_CYCLES, 0.3);
    wait_core_release();
    expect_status(BUSY | COUPLING_STALE, COUPLING_STALE, "stale after rst_n");
    wait_reg(20);
    status_read(status);
    if (status[1])
      fail($sformatf("rst_n after an estimate set done, STATUS 0x%08h", status));
  endtask

  task automatic wait_frame_words(input int words);
    int start;
    start = words_taken;
    set_phase("waiting for the frame", (ACCUM_NOMINAL + 150000) * period_ns);
    wait (words_taken >= start + words);
  endtask

  // ---------------------------------------------------------------------
  // run: register-port collisions and the access rules

  task automatic test_collisions();
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] bist;
    int          frames_before;
    logic [31:0] other_loading;
    power_up();
    load_case("single");

    // register map
    set_phase("register map", 20000.0);
    reg_expect(ADDR_COMMAND, 32'h0, '1, "COMMAND reads zero");
    reg_write32(ADDR_LOADING, 32'hA5C3_0F96);
    reg_expect(ADDR_LOADING, 32'hA5C3_0F96, '1, "LOADING read back");
    reg_write32(ADDR_LOADING, 32'h5A3C_F069);
    reg_expect(ADDR_LOADING, 32'h5A3C_F069, '1, "LOADING read back");
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE read back");
    reg_write32(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE read back");
    reg_write32(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_write32(10'h008, 32'hFFFF_FFFF);
    reg_expect(10'h008, 32'h0, '1, "unlisted address 0x008");
    reg_write32(10'h0FF, 32'hFFFF_FFFF);
    reg_expect(10'h0FF, 32'h0, '1, "unlisted address 0x0FF");
    reg_write32(10'h200, 32'hFFFF_FFFF);
    reg_expect(10'h200, 32'h0, '1, "unlisted address 0x200");
    reg_write32(10'h3FF, 32'hFFFF_FFFF);
    reg_expect(10'h3FF, 32'h0, '1, "unlisted address 0x3FF");
    for (int i = 0; i < 4; i++) begin
      logic [9:0] address;
      address = (i % 2 == 0) ? 10'(8 + random_below(248)) : 10'(512 + random_below(512));
      reg_write32(address, next_random(RNG_MAIN));
      reg_expect(address, 32'h0, '1, $sformatf("unlisted address 0x%03h", address));
    end
    reg_write32(ADDR_ACCUM_CYCLES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ACCUM_CYCLES, 32'h0, 32'hFFF0_0000, "ACCUM_CYCLES is 20 bits");

    // START refused while coupling_stale is set after rst_n; W1C and IRQ
    set_phase("stale after rst_n", 20000.0);
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED | COUPLING_STALE, START_REFUSED | COUPLING_STALE,
                  "START refused after power-up");
    check_irq("refused, IRQ off");
    reg_write32(ADDR_IRQ_ENABLE, 32'h2);
    check_irq("refused, error IRQ on");
    if (reg_irq !== 1'b1)
      fail("reg_irq low with start_refused and IRQ_ENABLE bit 1");
    reg_write32(ADDR_STATUS, ~START_REFUSED);
    expect_status(START_REFUSED, START_REFUSED, "W1C of other bits keeps start_refused");
    reg_write32(ADDR_STATUS, START_REFUSED);
    expect_status(START_REFUSED | COUPLING_STALE, COUPLING_STALE, "W1C clears start_refused only");
    check_irq("cleared");
    if (reg_irq !== 1'b0)
      fail("reg_irq high after start_refused was cleared");

    // partial and out-of-order reloads leave coupling_stale set
    set_phase("coupling reload order", 60000.0);
    write_coupling(0, 99);
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED | COUPLING_STALE, START_REFUSED | COUPLING_STALE,
                  "START after a partial reload");
    clear_sticky();
    write_coupling(COUPLING_WORDS - 1, 100);
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED | COUPLING_STALE, START_REFUSED | COUPLING_STALE,
                  "START after an out-of-order reload");
    clear_sticky();
    reg_write32(ADDR_COUPLING + 10'd7, 32'hDEAD_0007);
    check_coupling_word(7, 32'hDEAD_0007, "write to another word is performed");
    reg_write32(ADDR_COUPLING + 10'd7, case_coupling[7][31:0]);
    expect_status(COUPLING_STALE, COUPLING_STALE, "stale after writes out of order");
    write_coupling(101, COUPLING_WORDS - 1);
    expect_status(COUPLING_STALE, 32'h0, "coupling_stale after the ascending rest");
    for (int i = 0; i < 8; i++) begin
      int word;
      word = random_below(COUPLING_WORDS);
      check_coupling_word(word, case_coupling[word][31:0], "coupling read back");
    end

    // bad capture counts
    set_phase("bad counts", 20000.0);
    for (int count = 0; count < 8; count += (count == 0) ? 5 : 1) begin
      reg_write32(ADDR_COMMAND, 32'(count));
      expect_status(BUSY | START_REFUSED, START_REFUSED, $sformatf("START with count %0d", count));
      reg_write32(ADDR_STATUS, START_REFUSED);
    end
    clear_sticky();

    // an estimate under fire from the register port and the TAP
    set_phase("collisions during an estimate", 80000.0);
    reg_write32(ADDR_IRQ_ENABLE, 32'h3);
    reg_write32(ADDR_LOADING, case_loading);
    ready_mode = READY_STALLS;
    hold_last_cycles = 700;
    frames_before = frames_done;
    start_estimate(1);
    wait (captures_sent >= 1);
    other_loading = case_loading ^ 32'h0001_0000;
    reg_write32(ADDR_LOADING, other_loading);
    reg_expect(ADDR_LOADING, other_loading, '1, "LOADING written while busy");
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED, BUSY | START_REFUSED, "START while busy");
    check_irq("start refused while busy");
    reg_write32(ADDR_STATUS, START_REFUSED);
    check_irq("start_refused cleared while busy");
    reg_write32(ADDR_COUPLING + 10'd9, ~case_coupling[9][31:0]);
    if (reg_ack_wait > reg_coupling_wait_max)
      fail("refused coupling write not acknowledged at once");
    expect_status(BUSY | ACCESS_ERROR, BUSY | ACCESS_ERROR, "coupling write while busy");
    reg_write32(ADDR_STATUS, ACCESS_ERROR);
    reg_read32(ADDR_COUPLING + 10'd9, value);
    if (value !== 32'h0)
      fail($sformatf("coupling read while busy returned 0x%08h", value));
    expect_status(BUSY | ACCESS_ERROR, BUSY | ACCESS_ERROR, "coupling read while busy");
    check_irq("access error");
    reg_write32(ADDR_STATUS, ACCESS_ERROR);

    // BIST requested while the estimate runs is refused and touches nothing
    tap_instruction(IR_MBIST_RUN);
    tap_instruction(IR_MBIST_STATUS);
    mbist_wait_done(bist);
    if (bist[1:0] !== 2'b11 || bist[15:2] !== '0)
      fail($sformatf("BIST during an estimate: MBIST_STATUS low bits 0x%04h", bist[15:0]));
    expect_status(BUSY | BIST_BUSY | COUPLING_STALE, BUSY, "STATUS after the refused BIST");

    // the last word is held back: busy stays until it is taken
    wait_frame_words(COEF_WORDS - 1 - word_index);
    wait_clk(100);
    expect_status(BUSY | DONE, BUSY, "busy while the last word waits");
    wait_frame(frames_before, 1);
    expect_status(BUSY | DONE | SINGULAR, DONE | (32'(case_singular[0][7:0]) << 8),
                  "STATUS after the estimate");
    check_irq("done");
    check_coupling_word(9, case_coupling[9][31:0], "refused write during an estimate");
    ready_mode = READY_RANDOM;

    // START during BIST is refused; BIST leaves coupling_stale set
    set_phase("START during BIST", 200000.0);
    clear_sticky();
    tap_instruction(IR_MBIST_RUN);
    expect_status(BIST_BUSY | COUPLING_STALE, BIST_BUSY | COUPLING_STALE, "BIST granted");
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED, START_REFUSED, "START during BIST");
    reg_read32(ADDR_COUPLING + 10'd4, value);
    if (value !== 32'h0)
      fail("coupling read during BIST returned data");
    expect_status(ACCESS_ERROR, ACCESS_ERROR, "coupling read during BIST");
    tap_instruction(IR_MBIST_STATUS);
    mbist_wait_done(bist);
    if (bist[15:0] !== 16'h0001)
      fail($sformatf("BIST after START: MBIST_STATUS low bits 0x%04h", bist[15:0]));
    expect_status(BIST_BUSY | COUPLING_STALE, COUPLING_STALE, "coupling_stale after BIST");
    clear_sticky();
    reg_write32(ADDR_COMMAND, 32'h1);
    expect_status(BUSY | START_REFUSED, START_REFUSED, "START after BIST without a reload");
    clear_sticky();
    load_coupling();
    ready_mode = READY_TOGGLE;
    run_estimate("estimate after BIST and reload");
  endtask

  // ---------------------------------------------------------------------
  // run: START and MBIST_RUN meeting at the arbiter

  // Update-IR of MBIST_RUN lands 'offset_ns' after the reg_clk edge that
  // raises the COMMAND request; returns 1 when BIST won, 0 when START won
  task automatic tie_trial(input real offset_ns, output bit bist_won);
    logic [31:0]  status;
    logic [127:0] bist;
    realtime      request_time;
    realtime      update_time;
    logic [3:0]   captured;
    clear_sticky();
    tap_instruction(IR_IDCODE);
    @(posedge reg_clk);
    request_time = $realtime + 100 * reg_period_ns;
    update_time = request_time + offset_ns;
    fork
      begin
        wait_reg(99);
        reg_write32(ADDR_COMMAND, 32'h1);
      end
      begin
        tap_load_ir_at(IR_MBIST_RUN, update_time);
      end
    join
    wait_reg(30);
    status_read(status);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(128, 128'h0, bist);
    bist_won = !status[0];
    if (status[0] && status[4])
      fail($sformatf("offset %0.2f ns: estimate and BIST both granted", offset_ns));
    if (status[0]) begin
      if (status[3])
        fail($sformatf("offset %0.2f ns: START granted and refused", offset_ns));
      if (bist[1:0] !== 2'b11)
        fail($sformatf("offset %0.2f ns: START won but BIST not refused (0x%h)", offset_ns, bist[1:0]));
      core_reset(CORE_RESET_CYCLES, 0.3);
      wait_core_release();
    end else begin
      if (!status[3])
        fail($sformatf("offset %0.2f ns: neither request took effect", offset_ns));
      if (bist[1])
        fail($sformatf("offset %0.2f ns: BIST refused though START was refused", offset_ns));
      mbist_wait_done(bist);
      if (bist[15:0] !== 16'h0001)
        fail($sformatf("offset %0.2f ns: BIST ended with 0x%04h", offset_ns, bist[15:0]));
    end
    expect_status(BUSY | BIST_BUSY | COUPLING_STALE, COUPLING_STALE, "idle and stale after the trial");
    load_coupling();
  endtask

  task automatic tap_load_ir_at(input logic [3:0] code, input realtime update_time);
    logic [3:0] captured;
    fork
      tap_load_ir(code, captured, 1'b1);
      begin
        wait (tck_pause);
        #(update_time - $realtime - TCK_PERIOD_NS / 2.0);
        tck_pause = 1'b0;
      end
    join
    if (captured[1:0] !== 2'b01)
      fail("Capture-IR low bits are not 01");
  endtask

  task automatic arbiter_trials();
    real low;
    real high;
    bit  won_low;
    bit  won_high;
    bit  won;
    // binary search for the offset at which the winner changes
    low = -40.0;
    high = 24.0;
    set_phase("arbiter", 400000.0);
    tie_trial(low, won_low);
    tie_trial(high, won_high);
    if (won_low == won_high) begin
      note($sformatf("the same request won at %0.1f and %0.1f ns", low, high));
    end else begin
      while (high - low > 0.4) begin
        real middle;
        middle = (low + high) / 2.0;
        set_phase("arbiter", 400000.0);
        tie_trial(middle, won);
        if (won == won_low)
          low = middle;
        else
          high = middle;
      end
      note($sformatf("winner changes between offsets %0.2f and %0.2f ns", low, high));
    end
  endtask

  task automatic test_arbiter();
    power_up();
    load_case("single");
    load_coupling();
    arbiter_trials();
    expect_status(BUSY | BIST_BUSY | COUPLING_STALE, 32'h0, "idle with the coupling reloaded after the trials");
  endtask

  // ---------------------------------------------------------------------
  // run: TAP and memory BIST

  task automatic test_tap();
    logic [127:0] bits;
    logic [127:0] bist;
    logic [31:0]  pattern;
    logic         out;
    power_up();
    set_phase("TAP", 100000.0);

    // IDCODE straight out of Test-Logic-Reset
    tap_step(1'b0, 1'b0, out);
    tap_check_idcode("after trst_n");
    tap_reset_by_tms();
    tap_check_idcode("after five TMS ones");

    // IDCODE register is 32 bits long
    tap_instruction(IR_IDCODE);
    pattern = next_random(RNG_MAIN);
    tap_shift_dr(64, {96'h0, pattern}, bits);
    if (bits[31:0] !== IDCODE_VALUE || bits[63:32] !== pattern)
      fail($sformatf("IDCODE shift gave 0x%016h", bits[63:0]));

    // IDCODE in two halves through Pause-DR and Exit2-DR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      if (i == 16) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
      tap_step(i == 15 || i == 31, 1'b0, out);
      bits[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads 0x%08h", bits[31:0]));

    // IDCODE loaded in two halves through Pause-IR and Exit2-IR, over BYPASS
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, IR_IDCODE[0], out);
    tap_step(1'b1, IR_IDCODE[1], out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, IR_IDCODE[2], out);
    tap_step(1'b1, IR_IDCODE[3], out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_check_idcode("IDCODE loaded through Pause-IR");

    // one-bit bypass for BYPASS, unlisted codes, SCAN_MODE and MBIST_RUN's data register
    tap_instruction(IR_BYPASS);
    tap_shift_dr(17, {111'h0, 1'b0, pattern[15:0]}, bits);
    if (bits[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("BYPASS shifted 0x%05h out of 0x%04h", bits[16:0], pattern[15:0]));
    tap_instruction(4'b1010);
    tap_shift_dr(9, {119'h0, 9'h0FF}, bits);
    if (bits[8:0] !== 9'h1FE)
      fail($sformatf("unlisted code shifted 0x%03h", bits[8:0]));
    tap_instruction(IR_SCAN_MODE);
    tap_shift_dr(9, {119'h0, 9'h0AA}, bits);
    if (bits[8:0] !== 9'h154)
      fail($sformatf("SCAN_MODE data register shifted 0x%03h", bits[8:0]));
    tap_reset_by_tms();

    // MBIST_STATUS before any run
    mbist_status(bist);
    if (bist !== '0)
      fail($sformatf("MBIST_STATUS before any run 0x%032h", bist));

    // clean run
    mbist_set_mode(13'h0);
    mbist_run(14'h0, -1, 8'h0, "clean");
    for (int i = 0; i < 4; i++) begin
      int word;
      word = (i < 2) ? i : COUPLING_WORDS - 4 + i;
      check_coupling_word(word, (word % 2 == 1) ? 32'h5555_5555 : 32'hAAAA_AAAA,
                          "checkerboard left by BIST");
    end

    // a fault in every macro, twice at complementary addresses so that every
    // bit of each first failing address is seen both set and clear
    for (int macro = 0; macro < MACROS; macro++) begin
      int          depth;
      logic [7:0]  address;
      depth = (macro < MACRO_GRAM) ? 256 : (macro < MACRO_SOLVER) ? 128 : 64;
      address = 8'((8'h5A ^ 8'(macro * 8'h29)) & 8'(depth - 1));
      for (int pass = 0; pass < 2; pass++) begin
        mbist_set_mode({address, 4'(macro), 1'b1});
        mbist_run(14'(1) << macro, macro, address,
                  $sformatf("fault at address 0x%02h of macro %0d", address, macro));
        address = address ^ 8'(depth - 1);
      end
    end

    // trst_n during a run: the run goes on to its end, clean again
    mbist_set_mode(13'h0);
    tap_instruction(IR_MBIST_RUN);
    expect_status(BIST_BUSY, BIST_BUSY, "BIST running");
    @(negedge tck);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_check_idcode("after trst_n during BIST");
    tap_instruction(IR_MBIST_STATUS);
    mbist_wait_done(bist);
    if (bist[15:0] !== 16'h0001)
      fail($sformatf("BIST across trst_n ended with 0x%04h", bist[15:0]));
    expect_status(BIST_BUSY | COUPLING_STALE, COUPLING_STALE, "after BIST across trst_n");
  endtask

  // ---------------------------------------------------------------------
  // run: test mode through the TAP

  // reg_clk edges from reg_rst_n falling until reg_irq is seen low
  task automatic reg_reset_delay(output int edges);
    @(posedge reg_clk);
    #(1.0);
    reg_reset_assert();
    reg_quiet_from = 1 << 30;
    edges = 0;
    while (reg_irq === 1'b1 && edges < 10) begin
      @(posedge reg_clk);
      #(0.1);
      edges++;
    end
    #(REG_RESET_CYCLES * reg_period_ns);
    reg_rst_n = 1'b1;
    wait_reg(3);
    @(negedge reg_clk);
    reg_in_reset = 1'b0;
    monitor_ack = reg_ack;
  endtask

  task automatic raise_error_irq();
    reg_write32(ADDR_IRQ_ENABLE, 32'h2);
    reg_write32(ADDR_COMMAND, 32'h0);
    wait_reg(4);
    @(negedge reg_clk);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after a refused START with IRQ_ENABLE bit 1");
  endtask

  localparam int SCAN_LOAD_CYCLES = 150;

  task automatic test_scan();
    int          functional_edges;
    int          test_edges;
    logic [31:0] value;
    bit          stitched;
    power_up();
    set_phase("test mode", 100000.0);

    // functional: the reset passes two synchronizer stages
    raise_error_irq();
    reg_reset_delay(functional_edges);
    note($sformatf("reg_irq falls %0d reg_clk edges after reg_rst_n in functional mode", functional_edges));
    if (functional_edges < 2 || functional_edges > 3)
      fail($sformatf("reg_irq fell %0d reg_clk edges after reg_rst_n in functional mode", functional_edges));

    // test mode: the synchronizers are bypassed, so reset acts on the next edge
    tap_reset_by_tms();
    tap_instruction(IR_SCAN_MODE);
    raise_error_irq();
    reg_reset_delay(test_edges);
    note($sformatf("reg_irq falls %0d reg_clk edges after reg_rst_n in test mode", test_edges));
    if (test_edges != 1)
      fail($sformatf("reg_irq fell %0d reg_clk edges after reg_rst_n in test mode", test_edges));

    // rst_n still controls the core in test mode
    reg_write32(ADDR_COUPLING + 10'd1, 32'h0123_4567);
    clear_sticky();
    fork
      begin
        @(posedge clk);
        core_reset_assert();
        wait_reg(30);
        rst_n = 1'b1;
      end
      begin
        wait_reg(2);
        reg_read32(ADDR_COUPLING + 10'd1, value);
      end
    join
    expect_status(ACCESS_ERROR | COUPLING_STALE, ACCESS_ERROR | COUPLING_STALE, "coupling access with rst_n in test mode");
    clear_sticky();
    reg_read32(ADDR_COUPLING + 10'd1, value);
    expect_status(ACCESS_ERROR, 32'h0, "coupling access after rst_n in test mode");
    if (value !== 32'h0123_4567)
      fail($sformatf("coupling word 1 reads 0x%08h after rst_n in test mode", value));

    // A scan load and capture with the clocks running leaves test mode on.
    // Each load is longer than a chain, so a stitched netlist shows scan_in
    // at scan_out in one of them, while the RTL holds scan_out low.
    checks_on = 1'b0;
    stitched = 1'b0;
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b1;
    scan_in = 16'hFFFF;
    repeat (SCAN_LOAD_CYCLES) begin
      @(negedge reg_clk);
      stitched |= scan_out !== 16'h0;
    end
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b0;
    wait_clk(2);
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b1;
    scan_in = 16'h0;
    repeat (SCAN_LOAD_CYCLES) begin
      @(negedge reg_clk);
      stitched |= scan_out !== 16'h0;
    end
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg(REG_RESET_CYCLES + 2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(4);
    @(negedge reg_clk);
    monitor_ack = reg_ack;
    monitor_req = reg_req;
    link_prev_valid = 1'b0;
    checks_on = 1'b1;
    raise_error_irq();
    reg_reset_delay(test_edges);
    if (test_edges != 1)
      fail($sformatf("after scan capture reg_irq fell %0d edges after reg_rst_n", test_edges));

    // trst_n ends test mode
    @(negedge tck);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    raise_error_irq();
    reg_reset_delay(test_edges);
    if (test_edges != functional_edges)
      fail($sformatf("after trst_n reg_irq fell %0d edges after reg_rst_n, functional mode gave %0d",
                     test_edges, functional_edges));
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after the test-mode run");

    if (stitched) begin
      note("scan_out follows scan_in, so the chains are stitched and scan_en is not raised during BIST");
    end else begin
      scan_en_in_bist();
      scan_en_in_coupling_read();
    end
  endtask

  // scan_en holds every macro's enables low: raised during the first March
  // element (w0 upwards), it keeps the checkerboard of the run before in some
  // words, which every macro must then report at the same first address. Two
  // runs one cycle apart start the gap at an even and at an odd address.
  task automatic scan_en_in_bist();
    logic [127:0] bist;
    int           first;
    set_phase("scan_en during BIST", 200000.0);
    mbist_set_mode(13'h0);
    mbist_run(14'h0, -1, 8'h0, "clean, before scan_en");
    for (int delay = 40; delay <= 41; delay++) begin
      set_phase("scan_en during BIST", 200000.0);
      tap_instruction(IR_MBIST_RUN);
      wait_clk(delay);
      #(0.25 * period_ns);
      scan_en = 1'b1;
      wait_clk(16);
      #(0.25 * period_ns);
      scan_en = 1'b0;
      tap_instruction(IR_MBIST_STATUS);
      mbist_wait_done(bist);
      first = int'(bist[16 +: 8]);
      note($sformatf("BIST with scan_en raised %0d cycles after MBIST_RUN: fail flags %014b, macro 0 first fails at %0d",
                     delay, bist[15:2], first));
      if (bist[1:0] !== 2'b01)
        fail($sformatf("BIST with scan_en raised ended with done and refused %b", bist[1:0]));
      if (first < 16 || first > 63)
        fail($sformatf("BIST with scan_en raised: macro 0 first fails at %0d, outside 16 to 63", first));
      for (int macro = 0; macro < MACROS; macro++) begin
        if (bist[2 + macro] !== 1'b1 || bist[16 + 8 * macro +: 8] !== 8'(first))
          fail($sformatf("BIST with scan_en raised: macro %0d fail %b at 0x%02h, macro 0 at 0x%02h",
                         macro, bist[2 + macro], bist[16 + 8 * macro +: 8], first));
      end
    end
  endtask

  // With scan_en high a COUPLING read leaves the macro idle and returns the
  // data of its last read. Nothing may read the macro between the two
  // accesses, an endless refill included.
  task automatic scan_en_in_coupling_read();
    localparam int FIRST = 32 * 5 + 9;
    localparam int SECOND = 32 * 2 + 6;
    logic [31:0] value;
    set_phase("scan_en during a coupling read", 20000.0);
    reg_write32(ADDR_COUPLING + 10'(FIRST), 32'h3C96_0F5A);
    reg_write32(ADDR_COUPLING + 10'(SECOND), 32'h0F0F_A5C3);
    check_coupling_word(FIRST, 32'h3C96_0F5A, "before scan_en");
    wait_clk(200);
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b1;
    reg_read32(ADDR_COUPLING + 10'(SECOND), value);
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = 1'b0;
    if (value !== 32'h3C96_0F5A)
      fail($sformatf("coupling word %0d read with scan_en high gave 0x%08h, not the last read word 0x3c960f5a",
                     SECOND, value));
    check_coupling_word(SECOND, 32'h0F0F_A5C3, "after scan_en");
    expect_status(ACCESS_ERROR, 32'h0, "coupling reads around scan_en");
  endtask

  // ---------------------------------------------------------------------
  // scan shift with random chain data, for shift power

  localparam int SHIFT_CYCLES = 3000;
  localparam int SHIFT_COMPARED = 1000;

  logic [15:0] shift_in [SHIFT_CYCLES];
  logic [15:0] shift_out [SHIFT_CYCLES];

  // test mode may change only while clk and reg_clk are stopped low
  task automatic stop_scan_clocks();
    @(posedge clk);
    scan_clocks_stopped = 1'b1;
    @(negedge clk);
  endtask

  task automatic test_shift_power();
    int          test_edges;
    logic [2:0]  outputs;
    bit          quiet;
    bit          stitched;
    bit          found;
    int          length;
    realtime     shift_from;
    realtime     shift_to;
    logic        out;
    power_up();
    set_phase("shift set-up", 20000.0);
    dfe_quiet = 1'b1;
    ready_mode = READY_LOW;

    stop_scan_clocks();
    tap_instruction(IR_SCAN_MODE);
    scan_clocks_stopped = 1'b0;

    // SCAN_MODE bypasses the reset synchronizers
    raise_error_irq();
    reg_reset_delay(test_edges);
    if (test_edges != 1)
      fail($sformatf("reg_irq fell %0d reg_clk edges after reg_rst_n under SCAN_MODE", test_edges));

    // A stitched netlist scrambles every flop outside the TAP here, so only
    // the TAP checks stay on.
    set_phase("shift", (SHIFT_CYCLES + 200) * period_ns);
    checks_on = 1'b0;
    @(negedge clk);
    outputs = {dfe_coef_valid, reg_ack, reg_irq};
    quiet = 1'b1;
    scan_en = 1'b1;
    shift_from = $realtime;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      shift_in[cycle] = 16'(next_random(RNG_MAIN));
      scan_in = shift_in[cycle];
      @(negedge clk);
      shift_out[cycle] = scan_out;
      quiet &= {dfe_coef_valid, reg_ack, reg_irq} === outputs;
    end
    shift_to = $realtime;
    scan_en = 1'b0;
    scan_in = '0;

    // resets act directly in test mode, and trst_n ends it
    set_phase("after shift", 20000.0);
    wait_clk(2);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg(REG_RESET_CYCLES + 2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(4);
    stop_scan_clocks();
    @(negedge tck);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    scan_clocks_stopped = 1'b0;
    tap_step(1'b0, 1'b0, out);
    wait_reg(2);
    @(negedge reg_clk);
    monitor_ack = reg_ack;
    monitor_req = reg_req;
    link_prev_valid = 1'b0;
    checks_on = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after shift");
    expect_status('1, COUPLING_STALE, "STATUS after shift and reset");
    tap_check_idcode("after shift and trst_n");

    // The RTL holds scan_out low and its idle outputs still. A stitched
    // netlist must give back each chain's input after a fixed length.
    stitched = 1'b0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      stitched |= shift_out[cycle] !== 16'h0;
    if (!stitched) begin
      if (!quiet)
        fail("dfe_coef_valid, reg_ack or reg_irq changed during shift");
    end else begin
      for (int chain = 0; chain < 16; chain++) begin
        found = 1'b0;
        for (int delay = 0; delay < SHIFT_CYCLES - SHIFT_COMPARED && !found; delay++) begin
          for (int inverted = 0; inverted < 2 && !found; inverted++) begin
            found = 1'b1;
            for (int cycle = delay; cycle < SHIFT_CYCLES && found; cycle++)
              found = shift_out[cycle][chain] === (shift_in[cycle - delay][chain] ^ inverted[0]);
            length = delay + 1;
          end
        end
        if (found)
          note($sformatf("chain %0d gives back scan_in after %0d shift cycles", chain, length));
        else
          fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] at any length", chain, chain));
      end
    end

    $display("FIGURE shift_from_ns %0d", longint'(shift_from));
    $display("FIGURE shift_to_ns %0d", longint'(shift_to));
    if (stitched)
      note($sformatf("%0d shift cycles at %0.3f ns through stitched chains", SHIFT_CYCLES, period_ns));
    else
      note($sformatf("%0d shift cycles at %0.3f ns with scan_out held low", SHIFT_CYCLES, period_ns));
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    dfe_cap_valid = 1'b0;
    dfe_cap_data = '0;
    dfe_coef_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    checks_on = 1'b0;
    tap_checks_on = 1'b0;
    reg_pending = 1'b0;
    host_op = HOST_IDLE;
    scan_op = SCAN_IDLE;
    reg_latency_check = 1'b0;
    reg_local_wait_min = 3;
    reg_local_wait_max = 4;
    reg_coupling_wait_max = 24;
    reg_in_reset = 1'b1;
    reg_quiet_from = 1 << 30;
    reg_cycle = 0;
    clk_cycle = 0;
    clk_rise_time = 0.0;
    reg_rise_time = 0.0;
    tck_fall_time = 0.0;
    trst_fall_time = 0.0;
    tck_pause = 1'b0;
    clocks_in_phase = 1'b0;
    scan_clocks_stopped = 1'b0;
    tap_update_time = 0.0;
    tap_state = TAP_RESET;
    stream_capture_id = -1;
    stream_beat = 0;
    stream_abort = 1'b0;
    dfe_quiet = 1'b0;
    junk_on = 1'b1;
    dfe_phase = 0.0;
    captures_sent = 0;
    case_count = 1;
    case_loading = '0;
    case_name = "none";
    ready_mode = READY_RANDOM;
    ready_stall = 0;
    ready_toggle = 1'b0;
    hold_last_cycles = 0;
    mixed_pattern = 0;
    mixed_left = 0;
    frame_open = 1'b0;
    link_idle_expected = 1'b1;
    word_index = 0;
    words_taken = 0;
    frames_done = 0;
    frame_end_cycle = 0;
    frame_end_time = 0.0;
    core_fall_pending = 1'b0;
    core_fall_cycle = 0;
    core_quiet_from = 0;
    link_prev_valid = 1'b0;
    link_prev_ready = 1'b0;
    link_prev_word = '0;
    monitor_req = 1'b0;
    monitor_ack = 1'b0;
    monitor_rdata = '0;
    command_req_cycle = 0;
    command_ack_cycle = 0;
    for (int i = 0; i < 4; i++) begin
      beat_first_cycle[i] = 0;
      beat_last_cycle[i] = 0;
      beat_last_time[i] = 0.0;
    end
    for (int i = 0; i < COEF_WORDS; i++)
      expect_coef[i] = '0;
    check_coef_data = 1'b1;
    sweep_refused = 0;
    sweep_served = 0;
    sweep_refused_written = 0;
    phase = "set-up";
    deadline = 1.0e9;

    test_name = "workload";
    seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state[RNG_MAIN] = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    rng_state[RNG_READY] = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
    rng_state[RNG_DFE] = 64'hA076_1D64_78BD_642F ^ (64'(seed) << 33);
    rng_state[RNG_HOST] = 64'hE703_7ED1_A0B4_28DB ^ (64'(seed) << 9);
    void'(next_random(RNG_MAIN));
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clocks_in_phase = test_name == "shift_power";
    reg_period_ns = clocks_in_phase ? period_ns : 4.0;
    dfe_rate = 0.49152 * period_ns;
    reg_phase_ns = 0.5 + random_below(3000) / 1000.0;
    tck_phase_ns = 1.0 + random_below(9000) / 1000.0;
    $display("dpde_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_clk();
      run_reg_clk();
      run_tck();
      watchdog();
      host_server();
      scan_server();
    join_none

    case (test_name)
      "workload":    test_workload();
      "single":      test_single();
      "cases":       test_cases();
      "counts":      test_counts();
      "link":        test_link();
      "resets":      test_resets();
      "collisions":  test_collisions();
      "arbiter":     test_arbiter();
      "tap":         test_tap();
      "scan":        test_scan();
      "shift_power": test_shift_power();
      default:       fail({"unknown test ", test_name});
    endcase
    wait_clk(20);
    finish_run();
  end

endmodule
