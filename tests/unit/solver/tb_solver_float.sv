// Solver float units against the model's vectors, one operation a cycle.
`timescale 1ns / 1ps

module tb_solver_float;

  localparam int MAX_VECTORS = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  string directory;
  int    failures = 0;

  logic [95:0] mul_vectors [MAX_VECTORS];
  logic [95:0] add_vectors [MAX_VECTORS];
  logic [95:0] sub_vectors [MAX_VECTORS];
  logic [63:0] recip_vectors [MAX_VECTORS];
  logic [67:0] itof_vectors [MAX_VECTORS];
  logic [47:0] q12_vectors [MAX_VECTORS];

  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    lines = 0;
    while ($fgets(line, handle) > 0) lines++;
    $fclose(handle);
    return lines;
  endfunction

  // units
  logic        mul_in_valid = 1'b0;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic        mul_out_valid;
  logic [3:0]  mul_out_tag;
  logic [31:0] mul_out;

  dpde_solver_fmul u_fmul (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (mul_in_valid),
    .in_tag     (4'd0),
    .in_a       (mul_a),
    .in_b       (mul_b),
    .out_valid  (mul_out_valid),
    .out_tag    (mul_out_tag),
    .out_result (mul_out)
  );

  logic        add_in_valid = 1'b0;
  logic        add_subtract;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_out_valid;
  logic [3:0]  add_out_tag;
  logic [31:0] add_out;

  dpde_solver_fadd u_fadd (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (add_in_valid),
    .in_subtract (add_subtract),
    .in_tag      (4'd0),
    .in_a        (add_a),
    .in_b        (add_b),
    .out_valid   (add_out_valid),
    .out_tag     (add_out_tag),
    .out_result  (add_out)
  );

  logic        recip_in_valid = 1'b0;
  logic [31:0] recip_in;
  logic        recip_busy;
  logic        recip_out_valid;
  logic [3:0]  recip_out_tag;
  logic [31:0] recip_out;

  dpde_solver_frecip u_frecip (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (recip_in_valid),
    .in_tag     (4'd7),
    .in_value   (recip_in),
    .busy       (recip_busy),
    .out_valid  (recip_out_valid),
    .out_tag    (recip_out_tag),
    .out_result (recip_out)
  );

  logic [33:0] itof_in;
  logic [31:0] itof_out;

  dpde_solver_itof u_itof (
    .clk        (clk),
    .in_value   (itof_in),
    .out_result (itof_out)
  );

  logic [31:0] q12_in;
  logic [15:0] q12_out;

  dpde_solver_q12 u_q12 (
    .clk      (clk),
    .in_value (q12_in),
    .out_coef (q12_out)
  );

  task automatic check(input string unit, input int index, input logic [95:0] inputs,
                       input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      failures++;
      if (failures <= 20) $display("FAIL %s vector %0d: inputs %h got %h expected %h",
                                   unit, index, inputs, got, expected);
    end
  endtask

  // The pipelined units take a vector every cycle, and the results are
  // checked in order as they come out.
  task automatic run_pipelined(input string unit, input int count);
    int issued;
    int checked;
    issued = 0;
    checked = 0;
    while (checked < count) begin
      @(negedge clk);
      if (unit == "mul" && mul_out_valid) begin
        check(unit, checked, mul_vectors[checked], mul_out, mul_vectors[checked][31:0]);
        checked++;
      end
      if (unit != "mul" && add_out_valid) begin
        if (unit == "add") check(unit, checked, add_vectors[checked], add_out, add_vectors[checked][31:0]);
        else check(unit, checked, sub_vectors[checked], add_out, sub_vectors[checked][31:0]);
        checked++;
      end
      mul_in_valid = unit == "mul" && issued < count;
      add_in_valid = unit != "mul" && issued < count;
      add_subtract = unit == "sub";
      if (issued < count) begin
        mul_a = mul_vectors[issued][95:64];
        mul_b = mul_vectors[issued][63:32];
        add_a = (unit == "sub") ? sub_vectors[issued][95:64] : add_vectors[issued][95:64];
        add_b = (unit == "sub") ? sub_vectors[issued][63:32] : add_vectors[issued][63:32];
        issued++;
      end
    end
    @(negedge clk);
    mul_in_valid = 1'b0;
    add_in_valid = 1'b0;
    $display("%s: %0d vectors checked", unit, checked);
  endtask

  initial begin
    int mul_count;
    int add_count;
    int sub_count;
    int recip_count;
    int itof_count;
    int q12_count;

    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "+vectors=DIR is required");
    mul_count = count_lines({directory, "/mul.hex"});
    add_count = count_lines({directory, "/add.hex"});
    sub_count = count_lines({directory, "/sub.hex"});
    recip_count = count_lines({directory, "/recip.hex"});
    itof_count = count_lines({directory, "/itof.hex"});
    q12_count = count_lines({directory, "/q12.hex"});
    if (mul_count == 0 || add_count == 0 || sub_count == 0 || recip_count == 0 ||
        itof_count == 0 || q12_count == 0) $fatal(1, "a vector file is empty");
    $readmemh({directory, "/mul.hex"}, mul_vectors, 0, mul_count - 1);
    $readmemh({directory, "/add.hex"}, add_vectors, 0, add_count - 1);
    $readmemh({directory, "/sub.hex"}, sub_vectors, 0, sub_count - 1);
    $readmemh({directory, "/recip.hex"}, recip_vectors, 0, recip_count - 1);
    $readmemh({directory, "/itof.hex"}, itof_vectors, 0, itof_count - 1);
    $readmemh({directory, "/q12.hex"}, q12_vectors, 0, q12_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_pipelined("mul", mul_count);
    run_pipelined("add", add_count);
    run_pipelined("sub", sub_count);

    for (int index = 0; index < recip_count; index++) begin
      @(negedge clk);
      recip_in = recip_vectors[index][63:32];
      recip_in_valid = 1'b1;
      @(negedge clk);
      recip_in_valid = 1'b0;
      while (!recip_out_valid) @(negedge clk);
      check("recip", index, 96'(recip_vectors[index]), recip_out, recip_vectors[index][31:0]);
      if (recip_out_tag != 4'd7) $fatal(1, "recip tag lost");
    end
    $display("recip: %0d vectors checked", recip_count);

    // itof and q12 have two register stages and no valid
    for (int index = 0; index < itof_count; index++) begin
      @(negedge clk);
      itof_in = itof_vectors[index][65:32];
      @(negedge clk);
      @(negedge clk);
      check("itof", index, 96'(itof_vectors[index]), itof_out, itof_vectors[index][31:0]);
    end
    $display("itof: %0d vectors checked", itof_count);

    for (int index = 0; index < q12_count; index++) begin
      @(negedge clk);
      q12_in = q12_vectors[index][47:16];
      @(negedge clk);
      @(negedge clk);
      check("q12", index, 96'(q12_vectors[index]), 32'(q12_out), 32'(q12_vectors[index][15:0]));
    end
    $display("q12: %0d vectors checked", q12_count);

    if (failures != 0) $fatal(1, "%0d float mismatches", failures);
    $display("PASS float units");
    $finish;
  end

endmodule
