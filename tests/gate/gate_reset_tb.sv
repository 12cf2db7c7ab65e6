`timescale 1ns / 1ps

// Four-state reset check: from an unknown state, the three resets are applied
// once at their minimum lengths, at random phases, and the control outputs
// must be known from the point the interface specification sets for each.
module gate_reset_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 10.0;
  localparam int QUIET_EDGES = 3;
  localparam int RUN_REG_CYCLES = 200;
  localparam int FAILS_SHOWN = 8;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [31:0] ID_VALUE = 32'h4450_4445;
  localparam logic [31:0] COUPLING_STALE = 32'h0000_0020;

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
    if (error_count <= FAILS_SHOWN)
      $display("GATE FAIL %0.3f ns %s", $realtime, message);
  endfunction

  // clocks, each starting at a random phase
  // The phases are drawn at time 0 by the main process, so each clock waits
  // a picosecond before it reads its own.
  real clk_phase_ns;
  real reg_phase_ns;
  real tck_phase_ns;

  initial begin
    clk = 1'b0;
    #0.001;
    #(clk_phase_ns);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.001;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #0.001;
    #(tck_phase_ns);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // Each watch opens at the point from which its outputs must be known and
  // stays open to the end; an unknown output is reported once per name.
  bit link_watch;
  bit host_watch;
  bit tap_watch;
  bit scan_watch;
  bit reported [string];

  function automatic void require_known(input string name, input logic [15:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      fail($sformatf("%s unknown after reset (%b)", name, value));
    end
  endfunction

  always @(negedge clk) begin
    if (link_watch) begin
      require_known("dfe_coef_valid", 16'(dfe_coef_valid));
      require_known("dfe_coef_first", 16'(dfe_coef_first));
      require_known("dfe_coef_last", 16'(dfe_coef_last));
    end
    if (scan_watch)
      require_known("scan_out", scan_out);
  end

  always @(negedge reg_clk) begin
    if (host_watch) begin
      require_known("reg_ack", 16'(reg_ack));
      require_known("reg_irq", 16'(reg_irq));
    end
  end

  always @(posedge tck) begin
    if (tap_watch)
      require_known("tdo", 16'(tdo));
  end

  // resets
  bit core_applied;
  bit host_applied;
  bit tap_applied;

  // rst_n falls on a falling clk edge and rises after eight rising edges,
  // and at power-up not before reg_rst_n has been low for eight reg_clk
  // cycles, so that the core leaves reset after the register side has
  // cleared its request to the core
  real host_fall_ns;

  task automatic core_reset(input real delay_ns);
    #(delay_ns);
    @(negedge clk);
    rst_n = 1'b0;
    core_applied = 1'b1;
    $display("resets: rst_n falls at %0.3f ns", $realtime);
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    wait (host_applied);
    while ($realtime < host_fall_ns + REG_RESET_CYCLES * REG_PERIOD_NS)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // reg_rst_n falls 1 ns after a reg_clk edge and is held eight cycles
  task automatic host_reset(input real delay_ns);
    #(delay_ns);
    @(posedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b0;
    host_fall_ns = $realtime;
    host_applied = 1'b1;
    $display("resets: reg_rst_n falls at %0.3f ns", $realtime);
    #(REG_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse(input real delay_ns);
    #(delay_ns);
    trst_n = 1'b0;
    tap_applied = 1'b1;
    $display("resets: trst_n falls at %0.3f ns", $realtime);
    fork
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
      end
    join_none
  endtask

  // Test mode is a TAP flop that only trst_n clears, and it selects whether
  // the reset synchronizers are bypassed. Until trst_n has acted, the core
  // and register resets are therefore unknown in four states, so a watch
  // opens at the third edge of its clock after both its own reset and
  // trst_n have fallen. trst_n clears the TAP at once.
  initial begin
    wait (core_applied && tap_applied);
    repeat (QUIET_EDGES)
      @(posedge clk);
    @(negedge clk);
    link_watch = 1'b1;
  end

  initial begin
    wait (host_applied && tap_applied);
    repeat (QUIET_EDGES)
      @(posedge reg_clk);
    @(negedge reg_clk);
    host_watch = 1'b1;
  end

  initial begin
    wait (tap_applied);
    tap_watch = 1'b1;
  end

  // one register read after reset, four-phase
  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    int cycles;
    @(posedge reg_clk);
    #(1.0);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 40) begin
      @(posedge reg_clk);
      #(1.0);
      cycles++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge to a read of 0x%03h", address));
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 40) begin
      @(posedge reg_clk);
      #(1.0);
      cycles++;
    end
  endtask

  // IDCODE as the hand-off instruction list gives it
  int idcode_length;
  logic [31:0] idcode_value;

  initial begin
    logic [31:0] data;
    logic [127:0] idcode;
    logic out;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    idcode_length = int'(tap_plusarg("idcode_length"));
    idcode_value = 32'(tap_plusarg("idcode"));
    void'($urandom(seed));
    clk_phase_ns = $urandom_range(943) / 1000.0;
    reg_phase_ns = $urandom_range(4000) / 1000.0;
    tck_phase_ns = $urandom_range(20000) / 1000.0;

    // every input known, every reset off, the state unknown
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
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

    // As at power-up, trst_n comes first, and rst_n falls at any phase
    // while reg_rst_n is applied or about to be, and is released after it.
    tap_reset_pulse($urandom_range(2000) / 1000.0);
    fork
      core_reset($urandom_range(24000) / 1000.0);
      host_reset($urandom_range(4000) / 1000.0);
    join
    $display("resets: all released at %0.3f ns (phases: clk %0.3f, reg_clk %0.3f, tck %0.3f ns)",
             $realtime, clk_phase_ns, reg_phase_ns, tck_phase_ns);

    // chain ends count once both synchronizers have let go
    repeat (QUIET_EDGES)
      @(posedge reg_clk);
    scan_watch = 1'b1;

    repeat (RUN_REG_CYCLES)
      @(posedge reg_clk);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h after reset", data));
    reg_read(ADDR_STATUS, data);
    if (data !== COUPLING_STALE)
      fail($sformatf("STATUS reads 0x%08h after reset, expected 0x%08h", data, COUPLING_STALE));
    tap_step(1'b0, 1'b0, out);
    tap_data(idcode_length, '0, idcode);
    if (idcode[31:0] !== idcode_value)
      fail($sformatf("IDCODE reads 0x%08h after reset, the list gives 0x%08h", idcode[31:0], idcode_value));
    repeat (20)
      @(posedge reg_clk);

    if (error_count == 0)
      $display("GATE PASS reset, every control output known after reset");
    else
      $display("GATE FAIL reset, %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e5);
    fail("time-out");
    $display("GATE FAIL reset, time-out");
    $finish;
  end

endmodule
