// Basis terms. We round the two lanes' sums into b[n], then run the squares,
// the magnitude clips and the scaled terms on two shared multipliers (I and
// Q) in fixed steps of the sample slot. At the term load a sample's terms move
// to the Gram side, where the previous sample's become terms 3, 4, 5 and 7.
// Terms 6 and 8 are read straight from their registers, because the Gram
// lanes use them only in the last 19 entries of a slot.
module dpde_basis
  import dpde_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              busy,

  input  logic [1:0][39:0]  acc_re,
  input  logic [1:0][39:0]  acc_im,
  input  logic [63:0]       own_word,

  input  logic              sample_load,
  input  logic              square_step,
  input  logic              m2_load,
  input  logic              scale2_step,
  input  logic              m4_step,
  input  logic              t1_load,
  input  logic              m4_load,
  input  logic              scale4_step,
  input  logic              t2_load,
  input  logic              b_load,
  input  logic              reflect_step,
  input  logic              t8_load,
  input  logic              term_load,
  input  logic              term_zero,

  output logic [9:0][31:0]  terms
);

  // sat16 of a value that already carries the rounding constant
  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    logic signed [24:0] shifted;
    shifted = 25'(value >>> 15);
    if (shifted > 25'sd32767) return 16'h7fff;
    if (shifted < -25'sd32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  // min(65535, rnd(value, 15)) of a non-negative value
  function automatic logic [15:0] clip(input logic [33:0] value);
    logic [19:0] rounded;
    rounded = 20'(({1'b0, value} + 35'd16384) >> 15);
    if (|rounded[19:16]) return 16'hffff;
    return rounded[15:0];
  endfunction

  logic busy_clk;

  dpde_icg u_busy_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  // reflected wave b[n]
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic [31:0]        b;

  always_ff @(posedge busy_clk) begin
    sum_re <= $signed(acc_re[0]) + $signed(acc_re[1]) + 40'sd16384;
    sum_im <= $signed(acc_im[0]) + $signed(acc_im[1]) + 40'sd16384;
    if (b_load) b <= {saturate(sum_im), saturate(sum_re)};
  end

  // own sample
  logic        sample_clk;
  logic [63:0] sample;

  dpde_icg u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= own_word;
  end

  // multiplier operands
  logic               operand_clk;
  logic signed [16:0] x_i;
  logic signed [16:0] x_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic signed [16:0] m2;
  logic signed [16:0] m4;
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] f_i;
  logic signed [16:0] f_q;
  logic [15:0]        m2_value;
  logic [15:0]        m4_value;

  assign x_i = 17'($signed(sample[15:0]));
  assign x_q = 17'($signed(sample[31:16]));
  assign b_i = 17'($signed(b[15:0]));
  assign b_q = 17'($signed(b[31:16]));
  assign m2 = $signed({1'b0, m2_value});
  assign m4 = $signed({1'b0, m4_value});

  dpde_icg u_operand_gate (
    .clk         (clk),
    .enable      (square_step || scale2_step || m4_step || scale4_step || reflect_step),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (square_step) begin
      a_i <= x_i;
      f_i <= x_i;
      a_q <= x_q;
      f_q <= x_q;
    end else if (scale2_step) begin
      a_i <= x_i;
      f_i <= m2;
      a_q <= x_q;
      f_q <= m2;
    end else if (m4_step) begin
      a_i <= m2;
      f_i <= m2;
    end else if (scale4_step) begin
      a_i <= x_i;
      f_i <= m4;
      a_q <= x_q;
      f_q <= m4;
    end else begin
      a_i <= b_i;
      f_i <= m2;
      a_q <= b_q;
      f_q <= m2;
    end
  end

  // shared multipliers
  logic signed [25:0] i_low;
  logic signed [25:0] i_high;
  logic signed [25:0] q_low;
  logic signed [25:0] q_high;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;

  dpde_multiplier #(.A_BITS(17), .B_BITS(17)) u_mul_i (
    .clk  (busy_clk),
    .a    (a_i),
    .b    (f_i),
    .low  (i_low),
    .high (i_high)
  );

  dpde_multiplier #(.A_BITS(17), .B_BITS(17)) u_mul_q (
    .clk  (busy_clk),
    .a    (a_q),
    .b    (f_q),
    .low  (q_low),
    .high (q_high)
  );

  always_ff @(posedge busy_clk) begin
    product_i <= $signed({i_high, 8'd0}) + 34'(i_low);
    product_q <= $signed({q_high, 8'd0}) + 34'(q_low);
  end

  // magnitudes and scaled terms
  logic [31:0] scaled;
  logic [31:0] t1;
  logic [31:0] t2;
  logic [31:0] t8;

  assign scaled = {saturate(40'(product_q) + 40'sd16384), saturate(40'(product_i) + 40'sd16384)};

  always_ff @(posedge busy_clk) begin
    if (m2_load) m2_value <= clip(product_i + product_q);
    if (m4_load) m4_value <= clip(product_i);
    if (t1_load) t1 <= scaled;
    if (t2_load) t2 <= scaled;
    if (t8_load) t8 <= scaled;
  end

  // Gram side
  logic        term_clk;
  logic [31:0] x_term;
  logic [31:0] t1_term;
  logic [31:0] t2_term;
  logic [31:0] x_past;
  logic [31:0] t1_past;
  logic [31:0] t2_past;
  logic [31:0] b_past;
  logic [31:0] y_term;

  dpde_icg u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    x_term <= sample[31:0];
    t1_term <= t1;
    t2_term <= t2;
    x_past <= term_zero ? '0 : x_term;
    t1_past <= term_zero ? '0 : t1_term;
    t2_past <= term_zero ? '0 : t2_term;
    b_past <= term_zero ? '0 : b;
    y_term <= sample[63:32];
  end

  assign terms[0] = x_term;
  assign terms[1] = t1_term;
  assign terms[2] = t2_term;
  assign terms[3] = x_past;
  assign terms[4] = t1_past;
  assign terms[5] = t2_past;
  assign terms[6] = b;
  assign terms[7] = b_past;
  assign terms[8] = t8;
  assign terms[9] = y_term;

endmodule
