// Solver against a case's Gram words and expected coefficients, with a
// behavioural Gram store, solver macro and a randomly stalling link.
`timescale 1ns / 1ps

module tb_solver;
  import dpde_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic        start = 1'b0;
  logic [31:0] loading;
  logic        gram_rd_en;
  logic [1:0]  gram_rd_macro;
  logic [6:0]  gram_rd_word;
  logic [63:0] gram_rd_data;
  logic        sol_re;
  logic [5:0]  sol_raddr;
  logic [63:0] sol_rdata;
  logic        sol_we;
  logic [5:0]  sol_waddr;
  logic [63:0] sol_wdata;
  logic        coef_valid;
  logic        coef_first;
  logic        coef_last;
  logic [31:0] coef_data;
  logic        coef_ready = 1'b0;
  logic [7:0]  singular;

  dpde_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .loading       (loading),
    .gram_rd_en    (gram_rd_en),
    .gram_rd_macro (gram_rd_macro),
    .gram_rd_word  (gram_rd_word),
    .gram_rd_data  (gram_rd_data),
    .sol_re        (sol_re),
    .sol_raddr     (sol_raddr),
    .sol_rdata     (sol_rdata),
    .sol_we        (sol_we),
    .sol_waddr     (sol_waddr),
    .sol_wdata     (sol_wdata),
    .coef_valid    (coef_valid),
    .coef_first    (coef_first),
    .coef_last     (coef_last),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready),
    .singular      (singular)
  );

  // Gram store: data two cycles after the read, junk at any other time so
  // that a misaligned capture shows
  localparam logic [63:0] JUNK = 64'hdead_beef_5a5a_a5a5;

  logic [63:0] gram [PAS * ENTRIES];
  logic [63:0] gram_stage;
  int          gram_reads;

  always @(posedge clk) begin
    int pa;
    int entry;
    gram_stage <= JUNK;
    if (gram_rd_en) begin
      pa = int'(gram_rd_word) / GRAM_WORDS_PER_PA;
      entry = 4 * (int'(gram_rd_word) % GRAM_WORDS_PER_PA) + int'(gram_rd_macro);
      if (pa >= PAS || entry >= ENTRIES) $fatal(1, "Gram read outside the store: word %0d macro %0d",
                                                gram_rd_word, gram_rd_macro);
      gram_stage <= gram[pa * ENTRIES + entry];
      gram_reads <= gram_reads + 1;
    end
    gram_rd_data <= gram_stage;
  end

  // solver macro: old word on a read of the word being written
  logic [63:0] sol_memory [64];

  always @(posedge clk) begin
    sol_rdata <= sol_re ? sol_memory[sol_raddr] : JUNK;
    if (sol_we) sol_memory[sol_waddr] <= sol_wdata;
  end

  // link
  logic [31:0] expected [COEF_WORDS];
  logic [7:0]  expected_singular [1];
  int          words;
  int          failures = 0;
  int          ready_percent = 50;
  logic        held_valid = 1'b0;
  logic [33:0] held_word;

  always @(posedge clk) begin
    coef_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (held_valid && !(coef_valid && {coef_first, coef_last, coef_data} == held_word)) begin
      failures++;
      $display("FAIL word %0d changed or dropped while stalled", words);
    end
    held_valid <= rst_n && coef_valid && !coef_ready;
    held_word <= {coef_first, coef_last, coef_data};
    if (rst_n && coef_valid && coef_ready) begin
      if (words >= COEF_WORDS) begin
        failures++;
        $display("FAIL extra word %h", coef_data);
      end else begin
        if (coef_data !== expected[words] || coef_first !== (words == 0) ||
            coef_last !== (words == COEF_WORDS - 1)) begin
          failures++;
          if (failures <= 20) $display("FAIL PA %0d term %0d: got %h first %b last %b, expected %h",
                                       words / TERMS, words % TERMS, coef_data, coef_first,
                                       coef_last, expected[words]);
        end
      end
      words <= words + 1;
    end
  end

  task automatic load_case(input string directory);
    logic [31:0] config_words [2];
    $readmemh({directory, "/gram.hex"}, gram);
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/coef.hex"}, expected);
    $readmemh({directory, "/singular.hex"}, expected_singular);
    loading = config_words[1];
    for (int index = 0; index < PAS * ENTRIES; index++) begin
      if ($isunknown(gram[index])) $fatal(1, "%s/gram.hex is short", directory);
    end
    for (int index = 0; index < COEF_WORDS; index++) begin
      if ($isunknown(expected[index])) $fatal(1, "%s/coef.hex is short", directory);
    end
    if ($isunknown(expected_singular[0]) || $isunknown(loading)) $fatal(1, "%s is incomplete", directory);
  endtask

  task automatic run_case(input string directory);
    longint started;
    longint cycles;
    load_case(directory);
    for (int index = 0; index < 64; index++) sol_memory[index] = JUNK;
    @(negedge clk);
    words = 0;
    gram_reads = 0;
    start = 1'b1;
    started = $time;
    @(negedge clk);
    start = 1'b0;
    while (words < COEF_WORDS) begin
      @(negedge clk);
      if ($time - started > 200000) $fatal(1, "%s: timed out after %0d words", directory, words);
    end
    cycles = $time - started;
    repeat (50) @(negedge clk);
    if (words != COEF_WORDS) $fatal(1, "%s: %0d words", directory, words);
    if (gram_reads != PAS * ENTRIES) begin
      failures++;
      $display("FAIL %0d Gram reads", gram_reads);
    end
    if (singular !== expected_singular[0]) begin
      failures++;
      $display("FAIL singular %h, expected %h", singular, expected_singular[0]);
    end
    $display("%s: %0d cycles from start to the last word taken, singular %h, ready %0d%%",
             directory, cycles, singular, ready_percent);
  endtask

  // a solve cut short by a core reset, which must drop the link at once
  task automatic interrupted_run(input string directory, input int cycles);
    load_case(directory);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (coef_valid !== 1'b0 || gram_rd_en !== 1'b0 || sol_we !== 1'b0) begin
      failures++;
      $display("FAIL the solver is still active a cycle into reset");
    end
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (coef_valid !== 1'b0 || gram_rd_en !== 1'b0 || sol_re !== 1'b0 || singular !== 8'h00) begin
      failures++;
      $display("FAIL the solver is not idle after reset");
    end
    $display("%s: reset %0d cycles after start", directory, cycles);
  endtask

  initial begin
    string directory;
    int interrupt;
    string previous;
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "+case=DIR is required");
    void'($value$plusargs("ready=%d", ready_percent));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // a solve with a different set first, so that state left behind shows
    if ($value$plusargs("previous=%s", previous)) run_case(previous);
    if ($value$plusargs("interrupt=%d", interrupt)) interrupted_run(directory, interrupt);
    run_case(directory);

    if (failures != 0) $fatal(1, "%s: %0d mismatches", directory, failures);
    $display("PASS %s", directory);
    $finish;
  end

endmodule
