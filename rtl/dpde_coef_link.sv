module dpde_coef_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        frame_taken,

  output logic        dfe_coef_valid,
  output logic        dfe_coef_first,
  output logic        dfe_coef_last,
  output logic [31:0] dfe_coef_data,
  input  logic        dfe_coef_ready
);

endmodule
