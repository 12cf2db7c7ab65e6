module dpde_mbist
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        go,
  input  logic        refuse,
  input  logic [12:0] mode,

  output bist_bus_t   bist,
  output logic        busy,
  output logic        finished,
  output logic        done,
  output logic        refused
);

endmodule
