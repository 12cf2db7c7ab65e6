// bandol-dpde: crosstalk-aware DPD coefficient estimator for one eight-PA subarray
module dpde
  import dpde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dfe_cap_valid,
  input  logic [511:0] dfe_cap_data,

  output logic         dfe_coef_valid,
  output logic         dfe_coef_first,
  output logic         dfe_coef_last,
  output logic [31:0]  dfe_coef_data,
  input  logic         dfe_coef_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic test_mode;
  logic core_rst_n;
  logic host_rst_n;

  dpde_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dpde_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // register port and its crossing
  logic        host_req;
  host_kind_t  host_kind;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_loading;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_refused;
  logic        status_req;
  logic        status_ack;
  status_t     status;

  dpde_regs u_regs (
    .clk          (reg_clk),
    .rst_n        (host_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .host_req     (host_req),
    .host_kind    (host_kind),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_loading (host_loading),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .host_refused (host_refused),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status       (status)
  );

  // estimate control
  logic        arm;
  logic        load_done;
  logic        accum_start;
  logic        accum_first;
  logic        accum_read_start;
  logic        accum_done;
  logic        cpl_req;
  logic        cpl_write;
  logic [7:0]  cpl_addr;
  logic [31:0] cpl_wdata;
  logic        cpl_ack;
  logic [31:0] cpl_rdata;
  logic        solve_start;
  logic [31:0] solve_loading;
  logic [7:0]  singular;
  logic        frame_taken;
  logic        bist_run;
  logic        tap_active;
  logic [12:0] bist_mode;
  logic [12:0] bist_mode_run;
  logic        bist_go;
  logic        bist_refuse;
  logic        bist_busy;
  logic        bist_finished;

  dpde_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .host_req         (host_req),
    .host_kind        (host_kind),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_loading     (host_loading),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .host_refused     (host_refused),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .status           (status),
    .arm              (arm),
    .load_done        (load_done),
    .accum_start      (accum_start),
    .accum_first      (accum_first),
    .accum_read_start (accum_read_start),
    .accum_done       (accum_done),
    .cpl_req          (cpl_req),
    .cpl_write        (cpl_write),
    .cpl_addr         (cpl_addr),
    .cpl_wdata        (cpl_wdata),
    .cpl_ack          (cpl_ack),
    .cpl_rdata        (cpl_rdata),
    .solve_start      (solve_start),
    .solve_loading    (solve_loading),
    .singular         (singular),
    .frame_taken      (frame_taken),
    .bist_run         (bist_run),
    .tap_active       (tap_active),
    .bist_mode        (bist_mode),
    .bist_mode_run    (bist_mode_run),
    .bist_go          (bist_go),
    .bist_refuse      (bist_refuse),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished)
  );

  // memory ports
  logic [7:0]        cap_ce;
  logic [7:0]        cap_we;
  logic [7:0][7:0]   cap_addr;
  logic [7:0][63:0]  cap_wdata;
  logic [7:0][63:0]  cap_rdata;
  logic              cpl_mem_ce;
  logic              cpl_mem_we;
  logic [7:0]        cpl_mem_addr;
  logic [31:0]       cpl_mem_wdata;
  logic [31:0]       cpl_mem_rdata;
  logic [3:0]        gram_re;
  logic [3:0][6:0]   gram_raddr;
  logic [3:0][63:0]  gram_rdata;
  logic [3:0]        gram_we;
  logic [3:0][6:0]   gram_waddr;
  logic [3:0][63:0]  gram_wdata;
  logic              sol_re;
  logic [5:0]        sol_raddr;
  logic [63:0]       sol_rdata;
  logic              sol_we;
  logic [5:0]        sol_waddr;
  logic [63:0]       sol_wdata;
  logic              gram_rd_en;
  logic [1:0]        gram_rd_macro;
  logic [6:0]        gram_rd_word;
  logic [63:0]       gram_rd_data;

  dpde_datapath u_datapath (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cap_valid        (dfe_cap_valid),
    .cap_data         (dfe_cap_data),
    .arm              (arm),
    .load_done        (load_done),
    .accum_start      (accum_start),
    .accum_first      (accum_first),
    .accum_read_start (accum_read_start),
    .accum_done       (accum_done),
    .cpl_req          (cpl_req),
    .cpl_write        (cpl_write),
    .cpl_addr         (cpl_addr),
    .cpl_wdata        (cpl_wdata),
    .cpl_ack          (cpl_ack),
    .cpl_rdata        (cpl_rdata),
    .gram_rd_en       (gram_rd_en),
    .gram_rd_macro    (gram_rd_macro),
    .gram_rd_word     (gram_rd_word),
    .gram_rd_data     (gram_rd_data),
    .cap_ce           (cap_ce),
    .cap_we           (cap_we),
    .cap_addr         (cap_addr),
    .cap_wdata        (cap_wdata),
    .cap_rdata        (cap_rdata),
    .cpl_mem_ce       (cpl_mem_ce),
    .cpl_mem_we       (cpl_mem_we),
    .cpl_mem_addr     (cpl_mem_addr),
    .cpl_mem_wdata    (cpl_mem_wdata),
    .cpl_mem_rdata    (cpl_mem_rdata),
    .gram_re          (gram_re),
    .gram_raddr       (gram_raddr),
    .gram_rdata       (gram_rdata),
    .gram_we          (gram_we),
    .gram_waddr       (gram_waddr),
    .gram_wdata       (gram_wdata)
  );

  // solver and coefficient link
  logic        coef_valid;
  logic        coef_first;
  logic        coef_last;
  logic [31:0] coef_data;
  logic        coef_ready;

  dpde_solver u_solver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (solve_start),
    .loading       (solve_loading),
    .gram_rd_en    (gram_rd_en),
    .gram_rd_macro (gram_rd_macro),
    .gram_rd_word  (gram_rd_word),
    .gram_rd_data  (gram_rd_data),
    .sol_re        (sol_re),
    .sol_raddr     (sol_raddr),
    .sol_rdata     (sol_rdata),
    .sol_we        (sol_we),
    .sol_waddr     (sol_waddr),
    .sol_wdata     (sol_wdata),
    .coef_valid    (coef_valid),
    .coef_first    (coef_first),
    .coef_last     (coef_last),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready),
    .singular      (singular)
  );

  dpde_coef_link u_coef_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (coef_valid),
    .in_first       (coef_first),
    .in_last        (coef_last),
    .in_data        (coef_data),
    .in_ready       (coef_ready),
    .frame_taken    (frame_taken),
    .dfe_coef_valid (dfe_coef_valid),
    .dfe_coef_first (dfe_coef_first),
    .dfe_coef_last  (dfe_coef_last),
    .dfe_coef_data  (dfe_coef_data),
    .dfe_coef_ready (dfe_coef_ready)
  );

  // memory BIST
  bist_bus_t               bist;
  logic                    bist_done;
  logic                    bist_refused;
  logic [MACROS-1:0]       bist_fail;
  logic [MACROS-1:0][7:0]  bist_first_fail;

  dpde_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .go        (bist_go),
    .refuse    (bist_refuse),
    .mode      (bist_mode_run),
    .bist      (bist),
    .busy      (bist_busy),
    .finished  (bist_finished),
    .done      (bist_done),
    .refused   (bist_refused)
  );

  dpde_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .bist_run   (bist_run),
    .tap_active (tap_active),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done),
    .bist_refused (bist_refused),
    .bist_fail  (bist_fail),
    .bist_first_fail (bist_first_fail)
  );

  // macros
  for (genvar pa = 0; pa < PAS; pa++) begin : gen_capture_mem
    dpde_mem_1rw #(
      .WORDS    (256),
      .BITS     (64),
      .MACRO_ID (pa)
    ) u_mem (
      .clk        (clk),
      .scan_en    (scan_en),
      .bist       (bist),
      .ce         (cap_ce[pa]),
      .we         (cap_we[pa]),
      .addr       (cap_addr[pa]),
      .wdata      (cap_wdata[pa]),
      .rdata      (cap_rdata[pa]),
      .fail       (bist_fail[pa]),
      .first_fail (bist_first_fail[pa])
    );
  end

  dpde_mem_1rw #(
    .WORDS    (256),
    .BITS     (32),
    .MACRO_ID (MACRO_COUPLING)
  ) u_coupling_mem (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist),
    .ce         (cpl_mem_ce),
    .we         (cpl_mem_we),
    .addr       (cpl_mem_addr),
    .wdata      (cpl_mem_wdata),
    .rdata      (cpl_mem_rdata),
    .fail       (bist_fail[MACRO_COUPLING]),
    .first_fail (bist_first_fail[MACRO_COUPLING])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_gram_mem
    dpde_mem_1r1w #(
      .WORDS    (128),
      .MACRO_ID (MACRO_GRAM + bank)
    ) u_mem (
      .clk        (clk),
      .scan_en    (scan_en),
      .bist       (bist),
      .re         (gram_re[bank]),
      .raddr      (gram_raddr[bank]),
      .rdata      (gram_rdata[bank]),
      .we         (gram_we[bank]),
      .waddr      (gram_waddr[bank]),
      .wdata      (gram_wdata[bank]),
      .fail       (bist_fail[MACRO_GRAM + bank]),
      .first_fail (bist_first_fail[MACRO_GRAM + bank])
    );
  end

  dpde_mem_1r1w #(
    .WORDS    (64),
    .MACRO_ID (MACRO_SOLVER)
  ) u_solver_mem (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist       (bist),
    .re         (sol_re),
    .raddr      (sol_raddr),
    .rdata      (sol_rdata),
    .we         (sol_we),
    .waddr      (sol_waddr),
    .wdata      (sol_wdata),
    .fail       (bist_fail[MACRO_SOLVER]),
    .first_fail (bist_first_fail[MACRO_SOLVER])
  );

endmodule
