module dpde_regs
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // requests to the core: held stable while host_req is high
  output logic        host_req,
  output host_kind_t  host_kind,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  output logic [31:0] host_loading,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_refused,

  // core status snapshot
  output logic        status_req,
  input  logic        status_ack,
  input  status_t     status
);

endmodule
