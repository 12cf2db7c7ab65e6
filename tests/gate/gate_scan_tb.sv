`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist, with test mode set
// through the TAP, as the hand-off chain definition gives them: +length_N=L
// and +invert_N=0|1 for each chain, +ir_scan_mode, +ir_length, +capture_ir
// and +scan_enable_level.
module gate_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MISMATCHES_SHOWN = 4;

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

  // the tester's rule behind the shift mode's two-cycle scan_en to scan_out path
  scan_enable_protocol #(.SHIFT_PERIOD_NS(SHIFT_PERIOD_NS)) protocol (.scan_en(scan_en));

  `include "gate_tap.svh"

  int error_count;

  function automatic void fail(input string message);
    error_count++;
    $display("GATE FAIL %0.1f ns %s", $realtime, message);
  endfunction

  // clocks: clk and reg_clk in phase, rising at every multiple of the period
  bit shift_clocks_on;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    wait (shift_clocks_on);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
    end
  end

  // stimulus
  int length [CHAINS];
  bit invert [CHAINS];
  logic [IR_LENGTH_MAX-1:0] ir_scan_mode;
  logic scan_enable_level;
  int longest;
  int window;
  int cycles;
  int seed;
  logic pattern [CHAINS][];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Each chain gets zeros to flush it, a walking one, an alternating run,
  // pseudo-random bits and a walking zero, each segment one window long.
  task automatic build_patterns();
    logic [31:0] state;
    window = longest + 16;
    cycles = 6 * window;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h1234_5678 ^ (32'(seed) << 8) ^ 32'(chain);
      for (int t = 0; t < cycles; t++) begin
        case (t / window)
          0: pattern[chain][t] = 1'b0;
          1: pattern[chain][t] = t == window;
          2: pattern[chain][t] = t[0];
          3: begin
            state = lfsr_step(state);
            pattern[chain][t] = state[0];
          end
          default: pattern[chain][t] = t != 5 * window;
        endcase
      end
    end
  endtask

  task automatic read_lengths();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        fail($sformatf("no length for chain %0d", chain));
        length[chain] = 0;
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: length %0d out of range", chain, length[chain]));
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        fail($sformatf("no inversion given for chain %0d", chain));
      if (length[chain] > longest)
        longest = length[chain];
    end
    tap_read_ir();
    ir_scan_mode = IR_LENGTH_MAX'(tap_plusarg("ir_scan_mode", 1'b1));
    scan_enable_level = tap_plusarg("scan_enable_level") != 0;
  endtask

  // shift and compare
  int measured [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  logic flushed [CHAINS];

  // Sample out[t] on the falling edge after rising edge t, then drive in[t]
  // for edge t + 1. That bit reaches scan_out after edge t + L, so
  // out[t + L] = in[t], inverted as the definition says.
  task automatic shift_and_check();
    logic expected;
    logic observed;
    for (int chain = 0; chain < CHAINS; chain++)
      measured[chain] = -1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      protocol.strobe();
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (length[chain] > 0 && t >= length[chain]) begin
          expected = pattern[chain][t - length[chain]] ^ invert[chain];
          checked[chain]++;
          if ($isunknown(observed)) begin
            unknowns[chain]++;
            if (unknowns[chain] <= MISMATCHES_SHOWN)
              fail($sformatf("chain %0d: scan_out unknown at shift %0d", chain, t));
          end else if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MISMATCHES_SHOWN)
              fail($sformatf("chain %0d: scan_out %b at shift %0d, expected %b", chain, observed,
                             t, expected));
          end
        end
        if (t == window)
          flushed[chain] = observed;
        if (t > window && t <= 2 * window && measured[chain] < 0 && observed !== flushed[chain])
          measured[chain] = t - window;
      end
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][t];
    end
  endtask

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain]))
        fail($sformatf("chain %0d: scan_out still unknown after %0d zeros", chain, window));
      else if (measured[chain] < 0)
        fail($sformatf("chain %0d: the walking one never reached scan_out", chain));
      else if (measured[chain] != length[chain])
        fail($sformatf("chain %0d: the walking one took %0d shifts, the definition gives %0d", chain,
                       measured[chain], length[chain]));
      $display("chain %2d: length %0d, measured %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], measured[chain], checked[chain], mismatches[chain],
               unknowns[chain]);
    end
  endtask

  initial begin
    bit ir_ok;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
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
    trst_n = 1'b1;
    read_lengths();
    scan_en = !scan_enable_level;
    build_patterns();

    // Test mode is set with the scan clocks stopped, as on the tester
    tap_reset();
    tap_instruction(ir_scan_mode, ir_ok);
    if (!ir_ok)
      fail("Capture-IR did not read back its value while loading SCAN_MODE");

    scan_en = scan_enable_level;
    #(SHIFT_PERIOD_NS);
    shift_clocks_on = 1'b1;
    shift_and_check();
    report();

    if (error_count == 0)
      $display("GATE PASS scan shift, %0d chains, %0d shifts", CHAINS, cycles);
    else
      $display("GATE FAIL scan shift, %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    fail("time-out");
    $display("GATE FAIL scan shift, time-out");
    $finish;
  end

endmodule
