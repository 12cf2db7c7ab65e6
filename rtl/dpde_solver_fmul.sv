// Solver float multiply. The 24x24 mantissa product is split into three
// 24x8 parts in the first stage and summed in the second, and the third stage
// normalizes it with no register after it, so a result reaches the working
// registers three cycles after the operands are taken.
module dpde_solver_fmul (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,

  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [31:0] out_result
);

  // operands
  logic        operand_valid;
  logic [3:0]  operand_tag;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) operand_valid <= 1'b0;
    else operand_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_tag <= in_tag;
      operand_a <= in_a;
      operand_b <= in_b;
    end
  end

  // partial products
  logic signed [23:0] mant_a;
  logic signed [8:0]  mant_b_low;
  logic signed [8:0]  mant_b_middle;
  logic signed [7:0]  mant_b_high;
  logic signed [8:0]  exp_a;
  logic signed [8:0]  exp_b;

  assign mant_a = operand_a[23:0];
  assign mant_b_low = {1'b0, operand_b[7:0]};
  assign mant_b_middle = {1'b0, operand_b[15:8]};
  assign mant_b_high = operand_b[23:16];
  assign exp_a = {operand_a[31], operand_a[31:24]};
  assign exp_b = {operand_b[31], operand_b[31:24]};

  logic               partial_valid;
  logic [3:0]         partial_tag;
  logic signed [32:0] partial_low;
  logic signed [32:0] partial_middle;
  logic signed [31:0] partial_high;
  logic signed [9:0]  partial_exp;
  logic               partial_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) partial_valid <= 1'b0;
    else partial_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    partial_tag <= operand_tag;
    partial_low <= mant_a * mant_b_low;
    partial_middle <= mant_a * mant_b_middle;
    partial_high <= mant_a * mant_b_high;
    partial_exp <= exp_a + exp_b + 10'sd24;
    partial_zero <= (mant_a[23] == mant_a[22]) || (operand_b[23] == operand_b[22]);
  end

  // full product
  // Only the 27 bits that normalization can select are kept.
  logic signed [47:0] low_wide;
  logic signed [47:0] middle_wide;
  logic signed [47:0] high_wide;
  logic signed [47:0] product_full;

  assign low_wide = {{15{partial_low[32]}}, partial_low};
  assign middle_wide = {{15{partial_middle[32]}}, partial_middle};
  assign high_wide = {{16{partial_high[31]}}, partial_high};
  assign product_full = (high_wide <<< 16) + (middle_wide <<< 8) + low_wide;

  logic               product_valid;
  logic [3:0]         product_tag;
  logic [26:0]        product;
  logic signed [9:0]  product_exp;
  logic               product_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) product_valid <= 1'b0;
    else product_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    product_tag <= partial_tag;
    product <= 27'(product_full >>> 21);
    product_exp <= partial_exp;
    product_zero <= partial_zero;
  end

  // normalize
  // Normalized operands give a product of 45 to 48 significant bits, so at
  // most three redundant sign bits need to be dropped.
  logic [1:0]        lead;
  logic [23:0]       mant;
  logic signed [9:0] exp;

  always_comb begin
    if (product[26] != product[25]) lead = 2'd0;
    else if (product[25] != product[24]) lead = 2'd1;
    else if (product[24] != product[23]) lead = 2'd2;
    else lead = 2'd3;
    case (lead)
      2'd0: mant = product[26:3];
      2'd1: mant = product[25:2];
      2'd2: mant = product[24:1];
      default: mant = product[23:0];
    endcase
    exp = product_exp - 10'(lead);
  end

  always_comb begin
    if (product_zero || exp < -10'sd127) out_result = {8'h80, 24'h0};
    else if (exp > 10'sd127) out_result = {8'h7f, mant[23], {23{!mant[23]}}};
    else out_result = {exp[7:0], mant};
  end

  assign out_valid = product_valid;
  assign out_tag = product_tag;

endmodule
