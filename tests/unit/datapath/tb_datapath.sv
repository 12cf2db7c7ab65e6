`timescale 1ns / 1ps

// Unit testbench of dpde_datapath, run on one test case of the model
module tb_datapath;
  import dpde_pkg::*;

  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // datapath ports
  logic              cap_valid = 1'b0;
  logic [511:0]      cap_data = '0;
  logic              arm = 1'b0;
  logic              load_done;
  logic              accum_start = 1'b0;
  logic              accum_first = 1'b0;
  logic              accum_read_start;
  logic              accum_done;
  logic              cpl_req = 1'b0;
  logic              cpl_write = 1'b0;
  logic [7:0]        cpl_addr = '0;
  logic [31:0]       cpl_wdata = '0;
  logic              cpl_ack;
  logic [31:0]       cpl_rdata;
  logic              gram_rd_en = 1'b0;
  logic [1:0]        gram_rd_macro = '0;
  logic [6:0]        gram_rd_word = '0;
  logic [63:0]       gram_rd_data;
  logic [7:0]        cap_ce;
  logic [7:0]        cap_we;
  logic [7:0][7:0]   cap_addr;
  logic [7:0][63:0]  cap_wdata;
  logic [7:0][63:0]  cap_rdata;
  logic              cpl_mem_ce;
  logic              cpl_mem_we;
  logic [7:0]        cpl_mem_addr;
  logic [31:0]       cpl_mem_wdata;
  logic [31:0]       cpl_mem_rdata;
  logic [3:0]        gram_re;
  logic [3:0][6:0]   gram_raddr;
  logic [3:0][63:0]  gram_rdata;
  logic [3:0]        gram_we;
  logic [3:0][6:0]   gram_waddr;
  logic [3:0][63:0]  gram_wdata;

  dpde_datapath u_dp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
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
    .gram_rd_en       (gram_rd_en),
    .gram_rd_macro    (gram_rd_macro),
    .gram_rd_word     (gram_rd_word),
    .gram_rd_data     (gram_rd_data),
    .cap_ce           (cap_ce),
    .cap_we           (cap_we),
    .cap_addr         (cap_addr),
    .cap_wdata        (cap_wdata),
    .cap_rdata        (cap_rdata),
    .cpl_mem_ce       (cpl_mem_ce),
    .cpl_mem_we       (cpl_mem_we),
    .cpl_mem_addr     (cpl_mem_addr),
    .cpl_mem_wdata    (cpl_mem_wdata),
    .cpl_mem_rdata    (cpl_mem_rdata),
    .gram_re          (gram_re),
    .gram_raddr       (gram_raddr),
    .gram_rdata       (gram_rdata),
    .gram_we          (gram_we),
    .gram_waddr       (gram_waddr),
    .gram_wdata       (gram_wdata)
  );

  // macros
  for (genvar pa = 0; pa < PAS; pa++) begin : gen_capture
    bench_ram_1rw #(.WORDS(256), .BITS(64)) u_mem (
      .clk   (clk),
      .ce    (cap_ce[pa]),
      .we    (cap_we[pa]),
      .addr  (cap_addr[pa]),
      .wdata (cap_wdata[pa]),
      .rdata (cap_rdata[pa])
    );
  end

  bench_ram_1rw #(.WORDS(256), .BITS(32)) u_coupling (
    .clk   (clk),
    .ce    (cpl_mem_ce),
    .we    (cpl_mem_we),
    .addr  (cpl_mem_addr),
    .wdata (cpl_mem_wdata),
    .rdata (cpl_mem_rdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_gram
    bench_ram_1r1w #(.WORDS(128), .BITS(64)) u_mem (
      .clk   (clk),
      .re    (gram_re[bank]),
      .raddr (gram_raddr[bank]),
      .rdata (gram_rdata[bank]),
      .we    (gram_we[bank]),
      .waddr (gram_waddr[bank]),
      .wdata (gram_wdata[bank])
    );
  end

  // case files
  logic [31:0]  config_words [2];
  logic [31:0]  coupling [256];
  logic [511:0] beats [1024];
  logic [63:0]  gram_expected [PAS * ENTRIES];
  logic [31:0]  reflect_expected [PAS * SAMPLES];
  logic [31:0]  basis_expected [PAS * SAMPLES * TERMS];

  int errors = 0;
  int term_checks = 0;
  int capture_cycles = 0;
  int captures;
  int capture_index;
  bit last_capture = 1'b0;
  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] pa_word(input logic [511:0] beat, input int pa);
    logic [63:0] word;
    for (int k = 0; k < 64; k++) word[k] = beat[PAS * k + pa];
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // The testbench drives and samples at the falling edge, away from the
  // registers' edge, because simulators differ in how they order a
  // testbench process against the design's registers at one rising edge.
  longint start_cycle;
  longint first_read_cycle;
  longint read_start_cycle;
  longint last_write_cycle;
  longint done_cycle;
  int     read_start_count;
  int     done_count;
  int     load_done_count;
  bit     accumulating = 1'b0;
  bit     loading = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({load_done, accum_read_start, accum_done, cpl_ack, cap_ce, cap_we,
                      cpl_mem_ce, cpl_mem_we, gram_re, gram_we})) begin
        fail("unknown control output");
      end
      for (int pa = 0; pa < PAS; pa++) begin
        if (cap_ce[pa] && $isunknown({cap_addr[pa], cap_we[pa] ? cap_wdata[pa] : 64'd0})) begin
          fail($sformatf("unknown address or data at capture macro %0d", pa));
        end
      end
      if (cpl_mem_ce && $isunknown({cpl_mem_addr, cpl_mem_we ? cpl_mem_wdata : 32'd0})) begin
        fail("unknown address or data at the coupling macro");
      end
      for (int m = 0; m < 4; m++) begin
        if ((gram_re[m] && $isunknown(gram_raddr[m])) || (gram_we[m] && $isunknown({gram_waddr[m], gram_wdata[m]}))) begin
          fail($sformatf("unknown address or data at Gram macro %0d", m));
        end
      end
      if (u_dp.wr_en && |u_dp.rd_ce) fail("capture read and write in one cycle");
      if (|(cap_ce & ~cap_we) && !accumulating) fail("capture read outside an accumulation");
      if (|gram_we && !accumulating) fail("Gram write outside an accumulation");
      if (|cap_we && !loading) fail("capture write outside a load");
      if ($countones(cap_ce[3:0] & ~cap_we[3:0]) > 1) fail("lane 0 reads two capture macros");
      if ($countones(cap_ce[7:4] & ~cap_we[7:4]) > 1) fail("lane 1 reads two capture macros");
      if (|(cap_ce & ~cap_we) && first_read_cycle < 0) first_read_cycle = cycle;
      if (accum_read_start) begin
        read_start_cycle = cycle;
        read_start_count++;
      end
      if (|gram_we) last_write_cycle = cycle;
      if (accum_done) begin
        done_cycle = cycle;
        done_count++;
        accumulating = 1'b0;
      end
      if (load_done) begin
        load_done_count++;
        loading = 1'b0;
      end
      for (int m = 0; m < 4; m++) begin
        if (gram_re[m] && gram_we[m] && gram_raddr[m] == gram_waddr[m]) begin
          fail($sformatf("Gram macro %0d reads word %0d while writing it", m, gram_raddr[m]));
        end
      end
      for (int a = 0; a < GRAM_LANES; a++) begin
        for (int b = a + 1; b < GRAM_LANES; b++) begin
          if (u_dp.lane_rd_en[a] && u_dp.lane_rd_en[b] && u_dp.lane_rd_macro[a] == u_dp.lane_rd_macro[b]) begin
            fail("two Gram lanes read one macro");
          end
          if (u_dp.lane_wr_en[a] && u_dp.lane_wr_en[b] && u_dp.lane_wr_macro[a] == u_dp.lane_wr_macro[b]) begin
            fail("two Gram lanes write one macro");
          end
        end
      end
    end
  end

  // Terms of a sample are complete in the last cycle of its Gram slot
  always @(negedge clk) begin
    if (rst_n && last_capture && u_dp.u_seq.gram_active &&
        u_dp.u_seq.gram_cycle == SLOT_BITS'(SLOT_CYCLES - 1)) begin
      automatic int pa = int'(u_dp.u_seq.gram_sample[10:8]);
      automatic int n = int'(u_dp.u_seq.gram_sample[7:0]);
      automatic int line = SAMPLES * pa + n;
      for (int t = 0; t < TERMS; t++) begin
        if (u_dp.terms[t] !== basis_expected[TERMS * line + t]) begin
          fail($sformatf("PA %0d sample %0d term %0d is %08x, expected %08x",
                         pa, n, t, u_dp.terms[t], basis_expected[TERMS * line + t]));
        end
      end
      if (u_dp.terms[6] !== reflect_expected[line]) begin
        fail($sformatf("PA %0d sample %0d b is %08x, expected %08x",
                       pa, n, u_dp.terms[6], reflect_expected[line]));
      end
      term_checks++;
    end
  end

  // register port access to the coupling memory
  task automatic coupling_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge clk);
    cpl_req <= 1'b1;
    cpl_write <= write;
    cpl_addr <= addr;
    cpl_wdata <= wdata;
    @(negedge clk);
    cpl_req <= 1'b0;
    cpl_wdata <= 32'hdead_beef;
    @(negedge clk);
    while (!cpl_ack && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!cpl_ack) fail("coupling access not acknowledged");
    rdata = cpl_rdata;
    @(negedge clk);
    if (cpl_ack) fail("coupling acknowledge longer than one cycle");
  endtask

  // DFE beats with random gaps, and stray beats before arming and after the 256th
  task automatic load_capture(input int index);
    int sent = 0;
    int done_before = load_done_count;
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      cap_valid <= 1'b1;
      cap_data <= {16{next_random()}};
    end
    @(negedge clk);
    cap_valid <= 1'b0;
    arm <= 1'b1;
    loading = 1'b1;
    @(negedge clk);
    arm <= 1'b0;
    while (sent < SAMPLES + 4) begin
      cap_valid <= 1'b0;
      if (next_random() % 4 != 0) begin
        cap_valid <= 1'b1;
        cap_data <= sent < SAMPLES ? beats[SAMPLES * index + sent] : {16{next_random()}};
        sent++;
      end
      @(negedge clk);
    end
    cap_valid <= 1'b0;
    repeat (4) @(negedge clk);
    if (load_done_count != done_before + 1) fail($sformatf("load_done pulsed %0d times", load_done_count - done_before));
    for (int pa = 0; pa < PAS; pa++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        if (u_dp_capture_word(pa, n) !== pa_word(beats[SAMPLES * index + n], pa)) begin
          fail($sformatf("capture %0d PA %0d sample %0d stored wrongly", index, pa, n));
        end
      end
    end
  endtask

  function automatic logic [63:0] u_dp_capture_word(input int pa, input int n);
    case (pa)
      0: return gen_capture[0].u_mem.mem[n];
      1: return gen_capture[1].u_mem.mem[n];
      2: return gen_capture[2].u_mem.mem[n];
      3: return gen_capture[3].u_mem.mem[n];
      4: return gen_capture[4].u_mem.mem[n];
      5: return gen_capture[5].u_mem.mem[n];
      6: return gen_capture[6].u_mem.mem[n];
      default: return gen_capture[7].u_mem.mem[n];
    endcase
  endfunction

  task automatic accumulate(input int index);
    int wait_cycles = 0;
    int reads_before;
    first_read_cycle = -1;
    read_start_cycle = -1;
    done_cycle = -1;
    reads_before = read_start_count;
    @(negedge clk);
    accum_start <= 1'b1;
    accum_first <= index == 0;
    accumulating = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    accum_start <= 1'b0;
    while (done_cycle < 0) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail("accumulation did not finish");
        break;
      end
    end
    repeat (8) @(negedge clk);
    accum_first <= 1'b0;
    if (read_start_count != reads_before + 1) fail("accum_read_start did not pulse once");
    if (read_start_cycle != first_read_cycle) begin
      fail($sformatf("accum_read_start at %0d, first capture read at %0d", read_start_cycle, first_read_cycle));
    end
    if (done_cycle != last_write_cycle) begin
      fail($sformatf("accum_done at %0d, last Gram write at %0d", done_cycle, last_write_cycle));
    end
    $display("capture %0d: capture_cycles %0d, from accum_start %0d", index,
             done_cycle - read_start_cycle + 1, done_cycle - start_cycle + 1);
    if (index == 0 || done_cycle - read_start_cycle + 1 > capture_cycles) begin
      capture_cycles = int'(done_cycle - read_start_cycle + 1);
    end
  endtask

  // Gram store read back through the solver's port, one read a cycle
  task automatic check_gram();
    localparam int TOTAL = PAS * ENTRIES;
    for (int i = 0; i < TOTAL + 2; i++) begin
      @(negedge clk);
      if (i >= 2 && gram_rd_data !== gram_expected[i - 2]) begin
        fail($sformatf("Gram PA %0d entry %0d is %016x, expected %016x",
                       (i - 2) / ENTRIES, (i - 2) % ENTRIES, gram_rd_data, gram_expected[i - 2]));
      end
      gram_rd_en <= i < TOTAL;
      gram_rd_macro <= 2'((i % ENTRIES) % 4);
      gram_rd_word <= 7'(GRAM_WORDS_PER_PA * (i / ENTRIES) + (i % ENTRIES) / 4);
    end
  endtask

  initial begin
    string case_dir;
    logic [31:0] readback;
    int word_index;
    int reset_at;
    int cycle_limit;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/coupling.hex"}, coupling);
    $readmemh({case_dir, "/gram.hex"}, gram_expected);
    $readmemh({case_dir, "/reflect.hex"}, reflect_expected);
    $readmemh({case_dir, "/basis.hex"}, basis_expected);
    captures = int'(config_words[0]);
    if (captures < 1 || captures > 4) $fatal(1, "bad capture count in %s", case_dir);
    for (int c = 0; c < captures; c++) begin
      $readmemh($sformatf("%s/capture%0d.hex", case_dir, c), beats, SAMPLES * c, SAMPLES * c + SAMPLES - 1);
    end
    if ($isunknown(coupling[255]) || $isunknown(gram_expected[PAS * ENTRIES - 1]) ||
        $isunknown(reflect_expected[PAS * SAMPLES - 1]) || $isunknown(basis_expected[PAS * SAMPLES * TERMS - 1]) ||
        $isunknown(beats[SAMPLES * captures - 1])) begin
      $fatal(1, "case files in %s are incomplete", case_dir);
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // With +reset_at=N the core reset cuts a first accumulation N cycles
    // after its start, and the case then runs from the beginning.
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      for (int w = 0; w < 256; w++) coupling_access(1'b1, 8'(w), ~coupling[w], readback);
      load_capture(0);
      @(negedge clk);
      accum_start <= 1'b1;
      accum_first <= 1'b1;
      accumulating = 1'b1;
      @(negedge clk);
      accum_start <= 1'b0;
      repeat (reset_at) @(negedge clk);
      rst_n <= 1'b0;
      repeat (8) @(negedge clk);
      accumulating = 1'b0;
      rst_n <= 1'b1;
      accum_first <= 1'b0;
      repeat (64) @(negedge clk);
      $display("reset %0d cycles into the accumulation", reset_at);
    end

    for (int w = 0; w < 256; w++) coupling_access(1'b1, 8'(w), coupling[w], readback);
    for (int i = 0; i < 16; i++) begin
      word_index = int'(next_random() % 256);
      coupling_access(1'b0, 8'(word_index), 32'd0, readback);
      if (readback !== coupling[word_index]) fail($sformatf("coupling word %0d reads %08x", word_index, readback));
    end

    for (capture_index = 0; capture_index < captures; capture_index++) begin
      load_capture(capture_index);
      last_capture = capture_index == captures - 1;
      accumulate(capture_index);
    end

    check_gram();
    if (term_checks != PAS * SAMPLES) fail($sformatf("%0d samples' terms checked", term_checks));

    if ($value$plusargs("capture_cycles_limit=%d", cycle_limit) && capture_cycles > cycle_limit) begin
      fail($sformatf("capture_cycles %0d over the limit of %0d", capture_cycles, cycle_limit));
    end
    $display("FIGURE capture_cycles %0d", capture_cycles);
    $display("GRAM_LANES %0d, slot %0d cycles, %0d captures", GRAM_LANES, SLOT_CYCLES, captures);
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
      $fatal(1, "datapath bench failed");
    end
    $finish;
  end

endmodule
