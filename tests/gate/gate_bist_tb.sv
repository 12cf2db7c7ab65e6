`timescale 1ns / 1ps

// Memory BIST through the TAP: a clean run, one run with a stuck-at-1 bit
// injected into each macro through MBIST_MODE, and a clean run again. The
// codes, register layouts, macro depths and run length come as plusargs
// from the hand-off instruction list.
module gate_bist_tb;

  localparam int MACROS_MAX = 32;
  localparam real CLK_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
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

  // instruction list
  logic [IR_LENGTH_MAX-1:0] ir_mbist_run;
  logic [IR_LENGTH_MAX-1:0] ir_mbist_status;
  logic [IR_LENGTH_MAX-1:0] ir_mbist_mode;
  int status_length;
  int mode_length;
  int run_cycles;
  int macros;
  int macro_depth [MACROS_MAX];
  int done_bit;
  int refused_bit;
  int fail_lsb;
  int address_lsb;
  int address_width;
  int inject_bit;
  int inject_macro_lsb;
  int inject_address_lsb;

  task automatic read_list();
    tap_read_ir();
    ir_mbist_run = IR_LENGTH_MAX'(tap_plusarg("ir_mbist_run", 1'b1));
    ir_mbist_status = IR_LENGTH_MAX'(tap_plusarg("ir_mbist_status", 1'b1));
    ir_mbist_mode = IR_LENGTH_MAX'(tap_plusarg("ir_mbist_mode", 1'b1));
    status_length = int'(tap_plusarg("status_length"));
    mode_length = int'(tap_plusarg("mode_length"));
    run_cycles = int'(tap_plusarg("run_cycles"));
    macros = int'(tap_plusarg("macros"));
    done_bit = int'(tap_plusarg("done_bit"));
    refused_bit = int'(tap_plusarg("refused_bit"));
    fail_lsb = int'(tap_plusarg("fail_lsb"));
    address_lsb = int'(tap_plusarg("address_lsb"));
    address_width = int'(tap_plusarg("address_width"));
    inject_bit = int'(tap_plusarg("inject_bit"));
    inject_macro_lsb = int'(tap_plusarg("inject_macro_lsb"));
    inject_address_lsb = int'(tap_plusarg("inject_address_lsb"));
    if (macros < 1 || macros > MACROS_MAX || status_length > 128 || mode_length > 128 || address_width > 8) begin
      fail("the instruction list gives sizes beyond the bench");
      macros = 0;
    end
    for (int macro = 0; macro < macros; macro++)
      macro_depth[macro] = int'(tap_plusarg($sformatf("depth_%0d", macro)));
  endtask

  function automatic logic [127:0] mode_word(input int macro, input int address);
    logic [127:0] word;
    word = '0;
    word[inject_bit] = 1'b1;
    word |= 128'(macro) << inject_macro_lsb;
    word |= 128'(address) << inject_address_lsb;
    return word;
  endfunction

  task automatic set_mode(input logic [127:0] mode);
    bit ok;
    logic [127:0] ignored;
    logic [127:0] readback;
    logic [127:0] mask;
    tap_instruction(ir_mbist_mode, ok);
    if (!ok)
      fail("Capture-IR did not read back its value while loading MBIST_MODE");
    tap_data(mode_length, mode, ignored);
    tap_data(mode_length, mode, readback);
    mask = (128'(1) << mode_length) - 1'b1;
    if ((readback & mask) !== (mode & mask))
      fail($sformatf("MBIST_MODE reads back 0x%0h after 0x%0h was loaded", readback & mask, mode));
  endtask

  // One run; fail_macro < 0 expects a clean result.
  task automatic bist_run(input int fail_macro, input logic [7:0] fail_address, input string what);
    bit ok;
    logic [127:0] status;
    logic [MACROS_MAX-1:0] expected_fail;
    logic [MACROS_MAX-1:0] flags;
    logic [7:0] address;
    realtime started;
    int polls;
    tap_instruction(ir_mbist_run, ok);
    started = $realtime;
    tap_instruction(ir_mbist_status, ok);
    if (!ok)
      fail({what, ": Capture-IR did not read back its value while loading MBIST_STATUS"});

    // a run clears done as it starts, so an early poll must see it low
    tap_data(status_length, '0, status);
    if (status !== '0)
      fail($sformatf("%s: MBIST_STATUS %032h while the run should be in progress", what, status));

    #(run_cycles * CLK_PERIOD_NS);
    polls = 0;
    do begin
      tap_data(status_length, '0, status);
      polls++;
      if ($isunknown(status))
        fail($sformatf("%s: MBIST_STATUS has unknown bits: %032h", what, status));
      else if (status[done_bit] === 1'b0 && status !== '0)
        fail($sformatf("%s: MBIST_STATUS %032h shows results while done is low", what, status));
    end while (status[done_bit] !== 1'b1 && polls < POLL_LIMIT);
    if (status[done_bit] !== 1'b1) begin
      fail({what, ": BIST never reported done"});
      return;
    end
    expected_fail = '0;
    if (fail_macro >= 0)
      expected_fail[fail_macro] = 1'b1;
    flags = '0;
    for (int macro = 0; macro < macros; macro++)
      flags[macro] = status[fail_lsb + macro];
    if (status[refused_bit] !== 1'b0)
      fail({what, ": BIST refused"});
    if (flags !== expected_fail)
      fail($sformatf("%s: fail flags %014b, expected %014b", what, flags[13:0], expected_fail[13:0]));
    for (int macro = 0; macro < macros; macro++) begin
      address = 8'(status >> (address_lsb + address_width * macro)) & 8'((1 << address_width) - 1);
      if (macro == fail_macro) begin
        if (address !== fail_address)
          fail($sformatf("%s: macro %0d first failing address 0x%02h, expected 0x%02h", what, macro,
                         address, fail_address));
      end else if (address !== 8'h00) begin
        fail($sformatf("%s: macro %0d first failing address 0x%02h on a passing macro", what,
                       macro, address));
      end
    end
    $display("%s: done within %0.0f ns, fail flags %014b, status %032h", what,
             $realtime - started, flags[13:0], status);
  endtask

  initial begin
    int address;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_list();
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
    for (int macro = 0; macro < macros; macro++) begin
      address = $urandom_range(macro_depth[macro] - 1);
      set_mode(mode_word(macro, address));
      bist_run(macro, 8'(address), $sformatf("fault in macro %0d at 0x%02h", macro, address));
    end
    set_mode('0);
    bist_run(-1, 8'h00, "clean run after injection");

    if (error_count == 0)
      $display("GATE PASS BIST, a clean run and a fault in each of %0d macros", macros);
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
