module dpde_datapath
  import dpde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // DFE capture, straight from the ports
  input  logic              cap_valid,
  input  logic [511:0]      cap_data,

  // sequencer
  input  logic              arm,
  output logic              load_done,
  input  logic              accum_start,
  input  logic              accum_first,
  output logic              accum_read_start,
  output logic              accum_done,

  // coupling memory access from the register port, only while idle
  input  logic              cpl_req,
  input  logic              cpl_write,
  input  logic [7:0]        cpl_addr,
  input  logic [31:0]       cpl_wdata,
  output logic              cpl_ack,
  output logic [31:0]       cpl_rdata,

  // Gram store read for the solver, only while accumulation is idle
  input  logic              gram_rd_en,
  input  logic [1:0]        gram_rd_macro,
  input  logic [6:0]        gram_rd_word,
  output logic [63:0]       gram_rd_data,

  // capture macros
  output logic [7:0]        cap_ce,
  output logic [7:0]        cap_we,
  output logic [7:0][7:0]   cap_addr,
  output logic [7:0][63:0]  cap_wdata,
  input  logic [7:0][63:0]  cap_rdata,

  // coupling macro
  output logic              cpl_mem_ce,
  output logic              cpl_mem_we,
  output logic [7:0]        cpl_mem_addr,
  output logic [31:0]       cpl_mem_wdata,
  input  logic [31:0]       cpl_mem_rdata,

  // Gram store macros
  output logic [3:0]        gram_re,
  output logic [3:0][6:0]   gram_raddr,
  input  logic [3:0][63:0]  gram_rdata,
  output logic [3:0]        gram_we,
  output logic [3:0][6:0]   gram_waddr,
  output logic [3:0][63:0]  gram_wdata
);

endmodule
