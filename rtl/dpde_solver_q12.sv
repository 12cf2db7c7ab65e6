// Solver float to a Q3.12 coefficient, one register stage after the input
// register.
module dpde_solver_q12 (
  input  logic        clk,
  input  logic [31:0] in_value,
  output logic [15:0] out_coef
);

  logic [31:0] value;

  always_ff @(posedge clk) begin
    value <= in_value;
  end

  // rounding shift
  // The value is shifted by one bit less than the rounding shift t here and
  // by the last bit after adding one. At t <= 0 every normalized mantissa is
  // beyond the 16-bit range, so the result saturates.
  logic signed [23:0] mant;
  logic signed [9:0]  exp;
  logic signed [9:0]  shift;
  logic [4:0]         partial_shift;

  assign mant = value[23:0];
  assign exp = {{2{value[31]}}, value[31:24]};
  assign shift = -10'sd12 - exp;
  assign partial_shift = 5'(shift - 10'sd1);

  logic               round_zero;
  logic               round_saturate;
  logic               round_negative;
  logic signed [23:0] round_partial;

  always_ff @(posedge clk) begin
    round_zero <= shift > 10'sd30;
    round_saturate <= shift < 10'sd1;
    round_negative <= mant[23];
    round_partial <= mant >>> partial_shift;
  end

  // round and saturate
  logic signed [24:0] rounded;

  assign rounded = (25'(round_partial) + 25'sd1) >>> 1;

  always_comb begin
    if (round_zero) out_coef = 16'h0000;
    else if (round_saturate) out_coef = round_negative ? 16'h8000 : 16'h7fff;
    else if (rounded > 25'sd32767) out_coef = 16'h7fff;
    else if (rounded < -25'sd32768) out_coef = 16'h8000;
    else out_coef = rounded[15:0];
  end

endmodule
