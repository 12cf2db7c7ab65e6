module dpde_mem_1rw
  import dpde_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int MACRO_ID = 0,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  bist_bus_t            bist,

  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata,

  output logic                 fail,
  output logic [7:0]           first_fail
);

endmodule
