module dpde_control
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port requests from reg_clk
  input  logic        host_req,
  input  host_kind_t  host_kind,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic [31:0] host_loading,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_refused,

  // status snapshot for reg_clk
  input  logic        status_req,
  output logic        status_ack,
  output status_t     status,

  // datapath
  output logic        arm,
  input  logic        load_done,
  output logic        accum_start,
  output logic        accum_first,
  input  logic        accum_read_start,
  input  logic        accum_done,
  output logic        cpl_req,
  output logic        cpl_write,
  output logic [7:0]  cpl_addr,
  output logic [31:0] cpl_wdata,
  input  logic        cpl_ack,
  input  logic [31:0] cpl_rdata,

  // solver and link
  output logic        solve_start,
  output logic [31:0] solve_loading,
  input  logic [7:0]  singular,
  input  logic        frame_taken,

  // BIST request from tck and the controller
  input  logic        bist_run,
  output logic        bist_go,
  output logic        bist_refuse,
  input  logic        bist_busy,
  input  logic        bist_finished
);

endmodule
