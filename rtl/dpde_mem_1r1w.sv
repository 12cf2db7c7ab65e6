module dpde_mem_1r1w
  import dpde_pkg::*;
#(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  parameter int MACRO_ID = 0,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  bist_bus_t            bist,

  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [BITS-1:0]      rdata,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [BITS-1:0]      wdata,

  output logic                 fail,
  output logic [7:0]           first_fail
);

endmodule
