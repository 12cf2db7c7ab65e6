// Reset synchronizer: both edges of the reset are taken through two stages,
// so the flops behind it see a synchronous reset. Scan test mode bypasses
// the stages so that the reset port is controllable.
module dpde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
