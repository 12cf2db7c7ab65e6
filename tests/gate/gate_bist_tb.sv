`timescale 1ns / 1ps

// Memory BIST through the TAP: a clean run, one run with a stuck-at-1 bit
// injected into each macro through MBIST_MODE, and a clean run again.
module gate_bist_tb;

  localparam int MACROS = 14;
  localparam real CLK_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RUN_CYCLES = 5125;
  localparam int POLL_LIMIT = 12;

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

  `include "gate_tap.svh"

  int error_count;
  int seed;

  function automatic void fail(input string message);
    error_count++;
    $display("GATE FAIL %0.1f ns %s", $realtime, message);
  endfunction

  // clocks, each free-running in its own phase
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(1.3);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #(3.7);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // Macros 0 to 7 (capture) and 8 (coupling) have 256 words, the Gram
  // store 128 and the solver macro 64.
  function automatic int macro_depth(input int macro);
    if (macro <= 8)
      return 256;
    if (macro <= 12)
      return 128;
    return 64;
  endfunction

  task automatic set_mode(input logic [12:0] mode);
    bit ok;
    logic [127:0] ignored;
    logic [127:0] readback;
    tap_instruction(IR_MBIST_MODE, ok);
    if (!ok)
      fail("Capture-IR did not read back 01 while loading MBIST_MODE");
    tap_data(13, 128'(mode), ignored);
    tap_data(13, 128'(mode), readback);
    if (readback[12:0] !== mode)
      fail($sformatf("MBIST_MODE reads back 0x%04h after 0x%04h was loaded", readback[12:0], mode));
  endtask

  // One run; fail_macro < 0 expects a clean result.
  task automatic bist_run(input int fail_macro, input logic [7:0] fail_address, input string what);
    bit ok;
    logic [127:0] status;
    logic [13:0] expected_fail;
    realtime started;
    int polls;
    tap_instruction(IR_MBIST_RUN, ok);
    started = $realtime;
    tap_instruction(IR_MBIST_STATUS, ok);
    if (!ok)
      fail({what, ": Capture-IR did not read back 01 while loading MBIST_STATUS"});

    // a run clears done as it starts, so an early poll must see it low
    tap_data(128, '0, status);
    if (status !== '0)
      fail($sformatf("%s: MBIST_STATUS %032h while the run should be in progress", what, status));

    #(RUN_CYCLES * CLK_PERIOD_NS);
    polls = 0;
    do begin
      tap_data(128, '0, status);
      polls++;
      if ($isunknown(status))
        fail($sformatf("%s: MBIST_STATUS has unknown bits: %032h", what, status));
      else if (status[0] === 1'b0 && status[127:1] !== '0)
        fail($sformatf("%s: MBIST_STATUS %032h shows results while done is low", what, status));
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b1) begin
      fail({what, ": BIST never reported done"});
      return;
    end
    expected_fail = '0;
    if (fail_macro >= 0)
      expected_fail[fail_macro] = 1'b1;
    if (status[1] !== 1'b0)
      fail({what, ": BIST refused"});
    if (status[15:2] !== expected_fail)
      fail($sformatf("%s: fail flags %014b, expected %014b", what, status[15:2], expected_fail));
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro == fail_macro) begin
        if (status[16 + 8 * macro +: 8] !== fail_address)
          fail($sformatf("%s: macro %0d first failing address 0x%02h, expected 0x%02h", what, macro,
                         status[16 + 8 * macro +: 8], fail_address));
      end else if (status[16 + 8 * macro +: 8] !== 8'h00) begin
        fail($sformatf("%s: macro %0d first failing address 0x%02h on a passing macro", what,
                       macro, status[16 + 8 * macro +: 8]));
      end
    end
    $display("%s: done within %0.0f ns, fail flags %014b, status %032h", what,
             $realtime - started, status[15:2], status);
  endtask

  initial begin
    int address;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    dfe_cap_valid = 1'b0;
    dfe_cap_data = '0;
    dfe_coef_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;

    // resets well past their minimum lengths
    #(12 * REG_PERIOD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_reset();
    #(20 * REG_PERIOD_NS);

    bist_run(-1, 8'h00, "clean run");
    for (int macro = 0; macro < MACROS; macro++) begin
      address = $urandom_range(macro_depth(macro) - 1);
      set_mode({8'(address), 4'(macro), 1'b1});
      bist_run(macro, 8'(address), $sformatf("fault in macro %0d at 0x%02h", macro, address));
    end
    set_mode('0);
    bist_run(-1, 8'h00, "clean run after injection");

    if (error_count == 0)
      $display("GATE PASS BIST, a clean run and a fault in each of %0d macros", MACROS);
    else
      $display("GATE FAIL BIST, %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    fail("time-out");
    $display("GATE FAIL BIST, time-out");
    $finish;
  end

endmodule
