// First stage of a1 * b1 + a2 * b2, or a1 * b1 - a2 * b2, on 16-bit signed
// operands. Each product is split at the low byte of its b, and the two sums
// of like parts are registered, so the user's next stage only adds
// high * 256 + low.
module dpde_product_sum #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  input  logic signed [15:0] a2,
  input  logic signed [15:0] b2,
  output logic signed [25:0] low,
  output logic signed [24:0] high
);

  logic signed [8:0] b1_low;
  logic signed [8:0] b2_low;
  logic signed [7:0] b1_high;
  logic signed [7:0] b2_high;

  assign b1_low = {1'b0, b1[7:0]};
  assign b2_low = {1'b0, b2[7:0]};
  assign b1_high = b1[15:8];
  assign b2_high = b2[15:8];

  always_ff @(posedge clk) begin
    if (SUBTRACT) begin
      low <= a1 * b1_low - a2 * b2_low;
      high <= a1 * b1_high - a2 * b2_high;
    end else begin
      low <= a1 * b1_low + a2 * b2_low;
      high <= a1 * b1_high + a2 * b2_high;
    end
  end

endmodule
