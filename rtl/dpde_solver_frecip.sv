// Solver reciprocal of a positive value by restoring division, one quotient
// bit a cycle. The quotient floor(2^46 / m) has 25 bits, so a result is ready
// 25 cycles after the start and is offered for one cycle.
module dpde_solver_frecip (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_value,
  output logic        busy,

  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [31:0] out_result
);

  logic              running;
  logic [4:0]        count;
  logic [3:0]        tag;
  logic [23:0]       divisor;
  logic signed [8:0] exp;
  logic [22:0]       remainder;
  logic [24:0]       quotient;

  // divide step
  // The remainder is kept before its shift, so that no register bit is a
  // constant zero. It stays below the divisor, which is below 2^23.
  logic [23:0] trial;
  logic        fits;
  logic [22:0] reduced;

  assign trial = {remainder, 1'b0};
  assign fits = trial >= divisor;
  assign reduced = 23'(trial - divisor);

  always_ff @(posedge clk) begin
    if (!rst_n) running <= 1'b0;
    else if (in_valid) running <= 1'b1;
    else if (count == 5'd0) running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      count <= 5'd25;
      tag <= in_tag;
      divisor <= in_value[23:0];
      exp <= {in_value[31], in_value[31:24]};
      remainder <= 23'd1 << 21;
      quotient <= '0;
    end else if (running && count != 5'd0) begin
      count <= count - 5'd1;
      remainder <= fits ? reduced : trial[22:0];
      quotient <= {quotient[23:0], fits};
    end
  end

  // normalize
  // The quotient lies in (2^23, 2^24], so it keeps 24 bits after one shift,
  // or after two for a divisor of exactly 2^22.
  logic signed [9:0] result_exp;
  logic [23:0]       mant;

  always_comb begin
    if (quotient[24]) begin
      mant = 24'h40_0000;
      result_exp = -10'sd44 - exp;
    end else begin
      mant = {1'b0, quotient[23:1]};
      result_exp = -10'sd45 - exp;
    end
    if (result_exp < -10'sd127) out_result = {8'h80, 24'h0};
    else out_result = {result_exp[7:0], mant};
  end

  assign busy = running;
  assign out_valid = running && count == 5'd0;
  assign out_tag = tag;

endmodule
