// Unit testbench of the TAP, the March controller and the 14 macro wrappers
`timescale 1ps / 1ps

module tb_test;
  import dpde_pkg::*;

  localparam int CLK_HALF = 471;
  localparam int TCK_HALF = 10000;
  localparam int BIST_CYCLE_LIMIT = 50000;
  localparam int BIST_CYCLES = 5125;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_MBIST_MODE = 4'b0111;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;

  always #CLK_HALF clk = !clk;

  // design under test
  logic                   test_mode;
  logic                   bist_run;
  logic [12:0]            bist_mode;
  bist_bus_t              bist;
  logic                   bist_busy;
  logic                   bist_finished;
  logic                   bist_done;
  logic                   bist_refused;
  logic [MACROS-1:0]      bist_fail;
  logic [MACROS-1:0][7:0] bist_first_fail;
  logic                   go;
  logic                   refuse;

  dpde_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .bist_run        (bist_run),
    .bist_mode       (bist_mode),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .bist_first_fail (bist_first_fail)
  );

  dpde_mbist u_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .go       (go),
    .refuse   (refuse),
    .mode     (bist_mode),
    .bist     (bist),
    .busy     (bist_busy),
    .finished (bist_finished),
    .done     (bist_done),
    .refused  (bist_refused)
  );

  // stand-in for the control unit's grant: a run starts on the synchronized
  // rising edge of bist_run, and is refused while an estimate would run
  logic estimate_busy = 1'b0;
  logic run_sync;
  logic run_sync_last;

  dpde_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (run_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_sync_last <= 1'b0;
    end else begin
      run_sync_last <= run_sync;
    end
  end

  assign go = run_sync && !run_sync_last && !estimate_busy;
  assign refuse = run_sync && !run_sync_last && estimate_busy;

  // macros, with functional ports driven by the bench
  logic [MACROS-1:0]      fn_enable = '0;
  logic [MACROS-1:0]      fn_write = '0;
  logic [MACROS-1:0][7:0] fn_addr = '0;
  logic [MACROS-1:0][7:0] fn_waddr = '0;
  logic [63:0]            fn_wdata = '0;
  logic [MACROS-1:0][63:0] fn_rdata;

  for (genvar m = 0; m < 8; m++) begin : gen_capture
    dpde_mem_1rw #(.WORDS(256), .BITS(64), .MACRO_ID(m)) u_mem (
      .clk        (clk),
      .scan_en    (scan_en),
      .bist       (bist),
      .ce         (fn_enable[m]),
      .we         (fn_write[m]),
      .addr       (fn_addr[m]),
      .wdata      (fn_wdata),
      .rdata      (fn_rdata[m]),
      .fail       (bist_fail[m]),
      .first_fail (bist_first_fail[m])
    );
  end

  dpde_mem_1rw #(.WORDS(256), .BITS(32), .MACRO_ID(MACRO_COUPLING)) u_coupling (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist),
    .ce         (fn_enable[MACRO_COUPLING]),
    .we         (fn_write[MACRO_COUPLING]),
    .addr       (fn_addr[MACRO_COUPLING]),
    .wdata      (fn_wdata[31:0]),
    .rdata      (fn_rdata[MACRO_COUPLING][31:0]),
    .fail       (bist_fail[MACRO_COUPLING]),
    .first_fail (bist_first_fail[MACRO_COUPLING])
  );

  assign fn_rdata[MACRO_COUPLING][63:32] = '0;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_gram
    dpde_mem_1r1w #(.WORDS(128), .MACRO_ID(MACRO_GRAM + bank)) u_mem (
      .clk        (clk),
      .scan_en    (scan_en),
      .bist       (bist),
      .re         (fn_enable[MACRO_GRAM + bank]),
      .raddr      (fn_addr[MACRO_GRAM + bank][6:0]),
      .rdata      (fn_rdata[MACRO_GRAM + bank]),
      .we         (fn_write[MACRO_GRAM + bank]),
      .waddr      (fn_waddr[MACRO_GRAM + bank][6:0]),
      .wdata      (fn_wdata),
      .fail       (bist_fail[MACRO_GRAM + bank]),
      .first_fail (bist_first_fail[MACRO_GRAM + bank])
    );
  end

  dpde_mem_1r1w #(.WORDS(64), .MACRO_ID(MACRO_SOLVER)) u_solver (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist),
    .re         (fn_enable[MACRO_SOLVER]),
    .raddr      (fn_addr[MACRO_SOLVER][5:0]),
    .rdata      (fn_rdata[MACRO_SOLVER]),
    .we         (fn_write[MACRO_SOLVER]),
    .waddr      (fn_waddr[MACRO_SOLVER][5:0]),
    .wdata      (fn_wdata),
    .fail       (bist_fail[MACRO_SOLVER]),
    .first_fail (bist_first_fail[MACRO_SOLVER])
  );

  // monitors
  int clk_count = 0;
  int go_cycle = 0;
  int run_cycles = 0;
  int active_cycles = 0;

  always @(posedge clk) begin
    clk_count++;
    if (go) begin
      go_cycle = clk_count;
    end
    if (bist_finished) begin
      run_cycles = clk_count - go_cycle;
    end
    if (bist.active) begin
      active_cycles++;
    end
  end

  // March C- reference: op k of a run as {read, write, addr, data, checkerboard}
  function automatic logic [11:0] march_op(input int k);
    int step;
    int element;
    int index;
    logic read;
    logic [7:0] addr;
    logic data;
    step = k % 2560;
    if (step < 256) begin
      element = 0;
      index = step;
    end else if (step < 2304) begin
      element = 1 + (step - 256) / 512;
      index = (step - 256) % 512;
    end else begin
      element = 5;
      index = step - 2304;
    end
    if (element == 0 || element == 5) begin
      addr = 8'(index);
      read = element == 5;
    end else begin
      addr = element >= 3 ? 8'(255 - index / 2) : 8'(index / 2);
      read = index % 2 == 0;
    end
    data = (element == 2 || element == 4) ? read : !read && element != 0;
    return {read, !read, addr, data, 1'(k / 2560)};
  endfunction

  int op_count = 0;

  always @(posedge clk) begin
    if (bist.clear && bist.active) begin
      op_count = 0;
    end else if (bist.read || bist.write) begin
      if ({bist.read, bist.write, bist.addr, bist.data, bist.checkerboard} != march_op(op_count)) begin
        errors++;
        $display("FAIL March op %0d is %b, expected %b", op_count,
                 {bist.read, bist.write, bist.addr, bist.data, bist.checkerboard}, march_op(op_count));
      end
      op_count++;
    end
  end

  // no wrapper may still compare once done is seen
  logic [MACROS-1:0] comparing;

  for (genvar m = 0; m < 8; m++) begin : gen_capture_check
    assign comparing[m] = gen_capture[m].u_mem.check;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_gram_check
    assign comparing[MACRO_GRAM + bank] = gen_gram[bank].u_mem.check;
  end

  assign comparing[MACRO_COUPLING] = u_coupling.check;
  assign comparing[MACRO_SOLVER] = u_solver.check;

  always @(posedge clk) begin
    if (bist_done && comparing != '0) begin
      errors++;
      $display("FAIL done seen at %0t while a wrapper still compares", $time);
    end
  end

  // tdo may change only on a falling edge of tck or on trst_n, and is low
  // outside the shift states
  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      errors++;
      $display("FAIL tdo changed at %0t with tck high", $time);
    end
  end

  always @(negedge tck) begin
    #1;
    if (u_tap.state != u_tap.SHIFT_DR && u_tap.state != u_tap.SHIFT_IR && tdo !== 1'b0) begin
      errors++;
      $display("FAIL tdo high outside a shift state at %0t", $time);
    end
  end

  // TAP driver: tms and tdi change while tck is low, tdo is sampled just
  // before the rising edge
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tck_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tck_cycle(1'b0, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], captured[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle to Run-Test/Idle through Shift-DR, bit 0 first
  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], data_out[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
  endtask

  task automatic read_status(output logic [127:0] status);
    load_ir(IR_MBIST_STATUS);
    shift_dr(128, '0, status);
  endtask

  // one BIST run through the TAP, idling tck until the clock side reports
  // the end of the run or the refusal
  logic run_ended = 1'b0;

  always @(posedge clk) begin
    if (bist_finished || refuse) begin
      run_ended = 1'b1;
    end
  end

  task automatic bist_run_once(input logic [12:0] mode, output logic [127:0] status);
    logic [127:0] unused;
    int waited;
    load_ir(IR_MBIST_MODE);
    shift_dr(13, 128'(mode), unused);
    run_cycles = 0;
    run_ended = 1'b0;
    load_ir(IR_MBIST_RUN);
    check(bist_run, "bist_run high while MBIST_RUN is in the IR");
    waited = 0;
    while (!run_ended && waited < BIST_CYCLE_LIMIT / 20 + 100) begin
      tck_idle(1);
      waited++;
    end
    check(run_ended, "run ends within the cycle limit");
    tck_idle(4);
    read_status(status);
    check(!bist_run, "bist_run low once another instruction is loaded");
  endtask

  function automatic logic [127:0] expected_status(input int macro_id, input int addr);
    logic [127:0] value;
    value = 128'b1;
    if (macro_id >= 0) begin
      value[2 + macro_id] = 1'b1;
      value[16 + 8 * macro_id +: 8] = 8'(addr);
    end
    return value;
  endfunction

  // background left by the last element of a run: checkerboard, data 0
  function automatic logic [63:0] final_pattern(input int addr);
    logic [63:0] value;
    for (int i = 0; i < 64; i++) begin
      value[i] = 1'(i % 2) ^ 1'(addr % 2);
    end
    return value;
  endfunction

  task automatic fn_access(input int macro_id, input bit write, input int addr, input logic [63:0] data);
    @(negedge clk);
    fn_enable[macro_id] = !write || macro_id < 9;
    fn_write[macro_id] = write;
    fn_addr[macro_id] = 8'(addr);
    fn_waddr[macro_id] = 8'(addr);
    fn_wdata = data;
    @(negedge clk);
    fn_enable[macro_id] = 1'b0;
    fn_write[macro_id] = 1'b0;
  endtask

  initial begin
    logic [3:0]   ir_captured;
    logic [127:0] data;
    logic [127:0] status;
    logic         unused;
    logic [63:0]  old_word;

    // R5: trst_n released just before the first rising edge, and the driver
    // goes straight to Shift-IR from there
    // trst_n falls after time zero, so that the clear sees an edge
    #100;
    trst_n = 1'b0;
    #(3 * TCK_HALF);
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    tms = 1'b0;
    #(TCK_HALF - 1000);
    trst_n = 1'b1;
    #1000;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, IR_BYPASS[i], ir_captured[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check(ir_captured == 4'b0001, $sformatf("R5: IR captures 0001 on the first edges after trst_n (%b)", ir_captured));
    shift_dr(8, 128'hA5, data);
    check(data[7:0] == 8'h4A, $sformatf("R5: BYPASS selected by that first IR shift (%h)", data[7:0]));

    check(bist_fail === '0 && bist_first_fail === '0 && bist_done === 1'b0, "reset clears the wrappers' results");

    // IDCODE after reset
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    tck_idle(1);
    shift_dr(32, '0, data);
    check(data[31:0] == 32'h1D9DE001, $sformatf("IDCODE after reset reads %h", data[31:0]));
    load_ir(IR_BYPASS);
    load_ir(IR_IDCODE);
    shift_dr(40, 128'h55, data);
    check(data[31:0] == 32'h1D9DE001 && data[39:32] == 8'h55, "IDCODE instruction, 32-bit register");

    // BYPASS for the listed code and for unlisted ones
    for (int k = 0; k < 4; k++) begin
      logic [3:0] code;
      code = k == 0 ? IR_BYPASS : k == 1 ? 4'b0000 : k == 2 ? 4'b0011 : 4'b1000;
      shift_ir(code, ir_captured);
      shift_dr(9, 128'h1B5, data);
      check(data[8:0] == 9'h16A && ir_captured == 4'b0001, $sformatf("code %b selects the 1-bit bypass", code));
    end

    // SCAN_MODE
    check(!test_mode, "test mode off before SCAN_MODE");
    load_ir(IR_SCAN_MODE);
    check(test_mode, "test mode on with SCAN_MODE in the IR");
    shift_dr(4, 128'h3, data);
    check(test_mode && data[3:1] == 3'b011, "SCAN_MODE keeps test mode through a bypass DR scan");
    load_ir(IR_IDCODE);
    check(!test_mode, "test mode off after another instruction");
    load_ir(IR_SCAN_MODE);
    trst_n = 1'b0;
    #(TCK_HALF);
    check(!test_mode, "trst_n ends test mode at once");
    trst_n = 1'b1;
    tck_idle(1);

    // MBIST_MODE
    load_ir(IR_MBIST_MODE);
    shift_dr(13, 128'h1ABC, data);
    check(bist_mode == 13'h1ABC && data[12:0] == 13'h0, "MBIST_MODE loads on Update-DR");
    shift_dr(13, '0, data);
    check(data[12:0] == 13'h1ABC && bist_mode == 13'h0, "MBIST_MODE captures the register back");

    // status is zero before any run
    read_status(status);
    check(status == '0, "MBIST_STATUS reads zero before a run");

    // functional ports: read data the cycle after the request, old word on
    // a two-port read of the word written on the same edge, and no access
    // while scan_en is high
    fn_access(0, 1, 17, 64'h0123_4567_89AB_CDEF);
    fn_access(0, 0, 17, '0);
    check(fn_rdata[0] == 64'h0123_4567_89AB_CDEF, "1RW functional write and read");
    fn_access(MACRO_GRAM, 1, 100, 64'hFEDC_BA98_7654_3210);
    fn_access(MACRO_GRAM, 0, 100, '0);
    check(fn_rdata[MACRO_GRAM] == 64'hFEDC_BA98_7654_3210, "1R1W functional write and read");
    @(negedge clk);
    fn_enable[MACRO_GRAM] = 1'b1;
    fn_write[MACRO_GRAM] = 1'b1;
    fn_addr[MACRO_GRAM] = 8'd100;
    fn_waddr[MACRO_GRAM] = 8'd100;
    fn_wdata = 64'h1111_2222_3333_4444;
    @(negedge clk);
    fn_enable[MACRO_GRAM] = 1'b0;
    fn_write[MACRO_GRAM] = 1'b0;
    check(fn_rdata[MACRO_GRAM] == 64'hFEDC_BA98_7654_3210, "1R1W read during write returns the old word");
    fn_access(MACRO_GRAM, 0, 100, '0);
    check(fn_rdata[MACRO_GRAM] == 64'h1111_2222_3333_4444, "1R1W write completed");
    scan_en = 1'b1;
    fn_access(0, 1, 17, '0);
    fn_access(MACRO_GRAM, 1, 100, '0);
    scan_en = 1'b0;
    fn_access(0, 0, 17, '0);
    old_word = fn_rdata[0];
    fn_access(MACRO_GRAM, 0, 100, '0);
    check(old_word == 64'h0123_4567_89AB_CDEF && fn_rdata[MACRO_GRAM] == 64'h1111_2222_3333_4444,
          "scan_en blocks writes on both macro types");

    // clean run
    active_cycles = 0;
    bist_run_once(13'h0, status);
    $display("bist_cycles %0d", run_cycles);
    check(op_count == 5120, $sformatf("run issues %0d March operations", op_count));
    check(run_cycles == BIST_CYCLES, $sformatf("run takes %0d cycles from go to finished", run_cycles));
    check(status == expected_status(-1, 0), $sformatf("clean run: done, no fail (status %h)", status));
    for (int addr = 0; addr < 256; addr += 85) begin
      fn_access(3, 0, addr, '0);
      check(fn_rdata[3] == final_pattern(addr), $sformatf("capture macro holds the checkerboard at %0d", addr));
      fn_access(MACRO_SOLVER, 0, addr % 64, '0);
      check(fn_rdata[MACRO_SOLVER] == final_pattern(addr % 64), $sformatf("solver macro holds the checkerboard at %0d", addr % 64));
    end

    // injected faults on a 256-word, a 128-word and a 64-word macro
    bist_run_once({8'd201, 4'd5, 1'b1}, status);
    check(status == expected_status(5, 201), $sformatf("fault in capture macro 5 at 201 (status %h)", status));
    bist_run_once({8'd255, 4'd8, 1'b1}, status);
    check(status == expected_status(8, 255), $sformatf("fault in the coupling macro at 255 (status %h)", status));
    bist_run_once({8'd77, 4'd11, 1'b1}, status);
    check(status == expected_status(11, 77), $sformatf("fault in Gram macro 2 at 77 (status %h)", status));
    bist_run_once({8'd63, 4'd13, 1'b1}, status);
    check(status == expected_status(13, 63), $sformatf("fault in the solver macro at 63 (status %h)", status));
    read_status(data);
    check(data == status, "results held after the run");
    bist_run_once({8'd200, 4'd13, 1'b1}, status);
    check(status == expected_status(-1, 0), $sformatf("fault beyond the solver macro's depth is skipped (status %h)", status));
    bist_run_once({8'd0, 4'd0, 1'b1}, status);
    check(status == expected_status(0, 0), $sformatf("fault in capture macro 0 at 0 (status %h)", status));

    // a refused run leaves the macros alone and reports done and refused
    estimate_busy = 1'b1;
    active_cycles = 0;
    fn_access(3, 1, 9, 64'hDEAD_BEEF_0000_0009);
    load_ir(IR_IDCODE);
    bist_run_once(13'h0, status);
    check(status == 128'b11, $sformatf("refused run: done and refused only (status %h)", status));
    check(active_cycles == 0, "refused run never activates the broadcast");
    fn_access(3, 0, 9, '0);
    check(fn_rdata[3] == 64'hDEAD_BEEF_0000_0009, "refused run leaves the macros alone");
    estimate_busy = 1'b0;

    // a new run after trst_n starts from the cleared register
    load_ir(IR_IDCODE);
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    check(bist_mode == 13'h0, "trst_n clears MBIST_MODE");
    tck_idle(1);
    bist_run_once(13'h0, status);
    check(status == expected_status(-1, 0), $sformatf("clean run after trst_n (status %h)", status));

    if (errors != 0) begin
      $fatal(1, "tb_test: %0d checks failed", errors);
    end
    $display("tb_test: all checks passed");
    $finish;
  end

endmodule
