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

  // real and imaginary parts, first stage
  logic signed [25:0] re_low;
  logic signed [24:0] re_high;
  logic signed [25:0] im_low;
  logic signed [24:0] im_high;

  dpde_product_sum #(.SUBTRACT(1'b1)) u_re (
    .clk  (gated_clk),
    .a1   (c_i),
    .b1   (y_i),
    .a2   (c_q),
    .b2   (y_q),
    .low  (re_low),
    .high (re_high)
  );

  dpde_product_sum #(.SUBTRACT(1'b0)) u_im (
    .clk  (gated_clk),
    .a1   (c_i),
    .b1   (y_q),
    .a2   (c_q),
    .b2   (y_i),
    .low  (im_low),
    .high (im_high)
  );

  // The product's last add goes into the accumulate, a three-input add
  // with the operand select in one cycle.
  always_ff @(posedge gated_clk) begin
    acc_re <= (first ? 40'sd0 : acc_re) + 40'($signed({re_high, 8'd0})) + 40'(re_low);
    acc_im <= (first ? 40'sd0 : acc_im) + 40'($signed({im_high, 8'd0})) + 40'(im_low);
  end

endmodule
