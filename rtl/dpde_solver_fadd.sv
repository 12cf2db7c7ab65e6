// Solver float add and subtract. Stage one compares the exponents, stage two
// aligns the smaller operand with two guard bits, stage three adds and counts
// the redundant sign bits, and the normalizing shift runs after the last
// register, so a result reaches the working registers four cycles after the
// operands are taken. A zero operand needs no special case, because its
// exponent of -128 is below every normalized one and its mantissa aligns to
// zero.
module dpde_solver_fadd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_subtract,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,

  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [31:0] out_result
);

  // operands
  logic        operand_valid;
  logic        operand_subtract;
  logic [3:0]  operand_tag;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) operand_valid <= 1'b0;
    else operand_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_subtract <= in_subtract;
      operand_tag <= in_tag;
      operand_a <= in_a;
      operand_b <= in_b;
    end
  end

  // exponent compare
  logic signed [8:0] exp_a;
  logic signed [8:0] exp_b;
  logic signed [8:0] a_over_b;
  logic signed [8:0] b_over_a;
  logic              a_larger;
  logic [8:0]        distance;

  assign exp_a = {operand_a[31], operand_a[31:24]};
  assign exp_b = {operand_b[31], operand_b[31:24]};
  assign a_over_b = exp_a - exp_b;
  assign b_over_a = exp_b - exp_a;
  assign a_larger = !a_over_b[8];
  assign distance = a_larger ? a_over_b : b_over_a;

  logic              compare_valid;
  logic              compare_subtract;
  logic [3:0]        compare_tag;
  logic              compare_a_larger;
  logic [4:0]        compare_shift;
  logic signed [7:0] compare_exp;
  logic [23:0]       compare_large;
  logic [23:0]       compare_small;

  always_ff @(posedge clk) begin
    if (!rst_n) compare_valid <= 1'b0;
    else compare_valid <= operand_valid;
  end

  // Shifts of 31 and more all give a word of sign bits, so the distance is
  // clamped to five bits.
  always_ff @(posedge clk) begin
    compare_subtract <= operand_subtract;
    compare_tag <= operand_tag;
    compare_a_larger <= a_larger;
    compare_shift <= (distance > 9'd31) ? 5'd31 : distance[4:0];
    compare_exp <= a_larger ? operand_a[31:24] : operand_b[31:24];
    compare_large <= a_larger ? operand_a[23:0] : operand_b[23:0];
    compare_small <= a_larger ? operand_b[23:0] : operand_a[23:0];
  end

  // alignment
  logic signed [25:0] small_aligned;
  logic signed [25:0] large_aligned;

  assign small_aligned = $signed({compare_small, 2'b00}) >>> compare_shift;
  assign large_aligned = {compare_large, 2'b00};

  logic               align_valid;
  logic               align_subtract;
  logic [3:0]         align_tag;
  logic signed [7:0]  align_exp;
  logic signed [25:0] align_a;
  logic signed [25:0] align_b;

  always_ff @(posedge clk) begin
    if (!rst_n) align_valid <= 1'b0;
    else align_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    align_subtract <= compare_subtract;
    align_tag <= compare_tag;
    align_exp <= compare_exp;
    align_a <= compare_a_larger ? large_aligned : small_aligned;
    align_b <= compare_a_larger ? small_aligned : large_aligned;
  end

  // sum and redundant sign bits
  logic signed [26:0] sum;
  logic [25:0]        sign_change;
  logic [4:0]         lead;

  assign sum = align_subtract ? align_a - align_b : align_a + align_b;
  assign sign_change = sum[26:1] ^ sum[25:0];

  always_comb begin
    lead = 5'd26;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (sign_change[bit_index]) lead = 5'(25 - bit_index);
    end
  end

  logic               sum_valid;
  logic [3:0]         sum_tag;
  logic signed [26:0] sum_value;
  logic [4:0]         sum_lead;
  logic signed [9:0]  sum_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) sum_valid <= 1'b0;
    else sum_valid <= align_valid;
  end

  always_ff @(posedge clk) begin
    sum_tag <= align_tag;
    sum_value <= sum;
    sum_lead <= lead;
    sum_exp <= {{2{align_exp[7]}}, align_exp} + 10'sd1;
  end

  // normalize
  logic [26:0]       shifted;
  logic [23:0]       mant;
  logic signed [9:0] exp;
  logic              zero;

  assign shifted = sum_value << sum_lead;
  assign mant = 24'(shifted >> 3);
  assign exp = sum_exp - 10'(sum_lead);
  assign zero = shifted[26] == shifted[25];

  always_comb begin
    if (zero || exp < -10'sd127) out_result = {8'h80, 24'h0};
    else if (exp > 10'sd127) out_result = {8'h7f, mant[23], {23{!mant[23]}}};
    else out_result = {exp[7:0], mant};
  end

  assign out_valid = sum_valid;
  assign out_tag = sum_tag;

endmodule
