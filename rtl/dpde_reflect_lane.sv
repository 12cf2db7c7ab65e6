// Reflection lane. It does one complex MAC a cycle, C[p][q][k] times y_q[n-k],
// into a 40-bit accumulator that restarts on the first tap of each sample. A read
// that falls before sample 0 arrives as y = 0, and so do the idle cycles
// between samples, so the accumulator needs no enable.
module dpde_reflect_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,

  input  logic [31:0]        y_word,
  input  logic               y_valid,
  input  logic [31:0]        coef,
  input  logic               first,

  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im
);

  logic gated_clk;

  dpde_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // operands
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;

  always_ff @(posedge gated_clk) begin
    y_i <= y_valid ? y_word[15:0] : '0;
    y_q <= y_valid ? y_word[31:16] : '0;
    c_i <= coef[15:0];
    c_q <= coef[31:16];
  end

  // partial products
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] qi_high;

  dpde_multiplier u_ii (.clk(gated_clk), .a(c_i), .b(y_i), .low(ii_low), .high(ii_high));
  dpde_multiplier u_qq (.clk(gated_clk), .a(c_q), .b(y_q), .low(qq_low), .high(qq_high));
  dpde_multiplier u_iq (.clk(gated_clk), .a(c_i), .b(y_q), .low(iq_low), .high(iq_high));
  dpde_multiplier u_qi (.clk(gated_clk), .a(c_q), .b(y_i), .low(qi_low), .high(qi_high));

  // complex product
  logic signed [31:0] ii;
  logic signed [31:0] qq;
  logic signed [31:0] iq;
  logic signed [31:0] qi;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign ii = $signed({ii_high, 8'd0}) + 32'(ii_low);
  assign qq = $signed({qq_high, 8'd0}) + 32'(qq_low);
  assign iq = $signed({iq_high, 8'd0}) + 32'(iq_low);
  assign qi = $signed({qi_high, 8'd0}) + 32'(qi_low);

  always_ff @(posedge gated_clk) begin
    product_re <= 33'(ii) - 33'(qq);
    product_im <= 33'(iq) + 33'(qi);
  end

  // accumulate
  always_ff @(posedge gated_clk) begin
    acc_re <= (first ? 40'sd0 : acc_re) + 40'(product_re);
    acc_im <= (first ? 40'sd0 : acc_im) + 40'(product_im);
  end

endmodule
