// Clock gate wrapper as synthesis builds it: the kit's integrated clock gate
// in place of the latch and AND gate that simulation runs.
module dpde_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
