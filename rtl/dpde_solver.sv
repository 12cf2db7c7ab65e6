module dpde_solver
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] loading,

  // Gram store read
  output logic        gram_rd_en,
  output logic [1:0]  gram_rd_macro,
  output logic [6:0]  gram_rd_word,
  input  logic [63:0] gram_rd_data,

  // solver macro
  output logic        sol_re,
  output logic [5:0]  sol_raddr,
  input  logic [63:0] sol_rdata,
  output logic        sol_we,
  output logic [5:0]  sol_waddr,
  output logic [63:0] sol_wdata,

  // coefficient words to the link
  output logic        coef_valid,
  output logic        coef_first,
  output logic        coef_last,
  output logic [31:0] coef_data,
  input  logic        coef_ready,

  output logic [7:0]  singular
);

endmodule
