// First stage of a signed multiplier. It keeps the product as two partial
// products, against the low byte and the upper bits of b, and the user adds
// them in its next stage together with its other terms.
module dpde_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  output logic signed [A_BITS+8:0]         low,
  output logic signed [A_BITS+B_BITS-9:0]  high
);

  logic signed [8:0]        b_low;
  logic signed [B_BITS-9:0] b_high;

  assign b_low = {1'b0, b[7:0]};
  assign b_high = b[B_BITS-1:8];

  always_ff @(posedge clk) begin
    low <= a * b_low;
    high <= a * b_high;
  end

endmodule
