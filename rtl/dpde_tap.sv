module dpde_tap
  import dpde_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  output logic                    test_mode,
  output logic                    bist_run,
  output logic [12:0]             bist_mode,

  // from clk, qualified by the synchronized done
  input  logic                    bist_done,
  input  logic                    bist_refused,
  input  logic [MACROS-1:0]       bist_fail,
  input  logic [MACROS-1:0][7:0]  bist_first_fail
);

endmodule
