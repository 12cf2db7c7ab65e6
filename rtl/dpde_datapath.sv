// Accumulation datapath around the capture, coupling and Gram store macros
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


  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);

  // capture
  logic             wr_en;
  logic [7:0]       wr_addr;
  logic [7:0][63:0] wr_data;

  dpde_capture u_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cap_valid (cap_valid),
    .cap_data  (cap_data),
    .arm       (arm),
    .load_done (load_done),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  // schedule
  logic                 busy;
  logic                 last_write;
  logic [7:0]           rd_ce;
  logic [7:0]           rd_addr;
  logic [7:0]           rd_ce_d1;
  logic                 rd_valid_d2;
  logic [3:0]           rd_index_d2;
  logic                 mac_first;
  logic [2:0]           pa;
  logic                 refill_start;
  logic [2:0]           refill_pa;
  logic                 sample_load;
  logic                 square_step;
  logic                 m2_load;
  logic                 scale2_step;
  logic                 m4_step;
  logic                 t1_load;
  logic                 m4_load;
  logic                 scale4_step;
  logic                 t2_load;
  logic                 b_load;
  logic                 reflect_step;
  logic                 t8_load;
  logic                 term_load;
  logic                 term_zero;
  logic                 gram_active;
  logic [SLOT_BITS-1:0] gram_cycle;
  logic [2:0]           gram_pa;
  logic                 gram_no_read;
  logic                 gram_last;

  dpde_accum_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .accum_start      (accum_start),
    .accum_first      (accum_first),
    .accum_read_start (accum_read_start),
    .last_write       (last_write),
    .busy             (busy),
    .rd_ce            (rd_ce),
    .rd_addr          (rd_addr),
    .rd_ce_d1         (rd_ce_d1),
    .rd_valid_d2      (rd_valid_d2),
    .rd_index_d2      (rd_index_d2),
    .mac_first        (mac_first),
    .pa               (pa),
    .refill_start     (refill_start),
    .refill_pa        (refill_pa),
    .sample_load      (sample_load),
    .square_step      (square_step),
    .m2_load          (m2_load),
    .scale2_step      (scale2_step),
    .m4_step          (m4_step),
    .t1_load          (t1_load),
    .m4_load          (m4_load),
    .scale4_step      (scale4_step),
    .t2_load          (t2_load),
    .b_load           (b_load),
    .reflect_step     (reflect_step),
    .t8_load          (t8_load),
    .term_load        (term_load),
    .term_zero        (term_zero),
    .gram_active      (gram_active),
    .gram_cycle       (gram_cycle),
    .gram_pa          (gram_pa),
    .gram_no_read     (gram_no_read),
    .gram_last        (gram_last)
  );

  // capture macro ports, shared by loading and accumulation, which never overlap
  for (genvar q = 0; q < PAS; q++) begin : gen_capture_port
    assign cap_ce[q] = wr_en || rd_ce[q];
    assign cap_we[q] = wr_en;
    assign cap_addr[q] = wr_en ? wr_addr : rd_addr;
    assign cap_wdata[q] = wr_data[q];
  end

  // read fan-in
  logic [1:0][31:0] lane_y;
  logic [63:0]      own_word;

  dpde_read_fanin u_fanin (
    .clk       (clk),
    .scan_en   (scan_en),
    .read_d1   (rd_ce_d1),
    .cap_rdata (cap_rdata),
    .source    (rd_index_d2[1:0]),
    .pa        (pa),
    .lane_y    (lane_y),
    .own_word  (own_word)
  );

  // coefficient cache
  logic [1:0][31:0] lane_coef;

  dpde_coef_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cpl_req      (cpl_req),
    .cpl_write    (cpl_write),
    .cpl_addr     (cpl_addr),
    .cpl_wdata    (cpl_wdata),
    .cpl_ack      (cpl_ack),
    .cpl_rdata    (cpl_rdata),
    .refill_start (refill_start),
    .refill_pa    (refill_pa),
    .index        (rd_index_d2),
    .lane_coef    (lane_coef),
    .mem_ce       (cpl_mem_ce),
    .mem_we       (cpl_mem_we),
    .mem_addr     (cpl_mem_addr),
    .mem_wdata    (cpl_mem_wdata),
    .mem_rdata    (cpl_mem_rdata)
  );

  // reflection lanes
  logic [1:0][39:0] acc_re;
  logic [1:0][39:0] acc_im;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_reflect
    dpde_reflect_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (busy),
      .y_word  (lane_y[lane]),
      .y_valid (rd_valid_d2),
      .coef    (lane_coef[lane]),
      .first   (mac_first),
      .acc_re  (acc_re[lane]),
      .acc_im  (acc_im[lane])
    );
  end

  // basis
  logic [9:0][31:0] terms;

  dpde_basis u_basis (
    .clk          (clk),
    .scan_en      (scan_en),
    .busy         (busy),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .own_word     (own_word),
    .sample_load  (sample_load),
    .square_step  (square_step),
    .m2_load      (m2_load),
    .scale2_step  (scale2_step),
    .m4_step      (m4_step),
    .t1_load      (t1_load),
    .m4_load      (m4_load),
    .scale4_step  (scale4_step),
    .t2_load      (t2_load),
    .b_load       (b_load),
    .reflect_step (reflect_step),
    .t8_load      (t8_load),
    .term_load    (term_load),
    .term_zero    (term_zero),
    .terms        (terms)
  );

  // Gram lanes
  logic [GRAM_LANES-1:0]       lane_rd_en;
  logic [GRAM_LANES-1:0][1:0]  lane_rd_macro;
  logic [GRAM_LANES-1:0][6:0]  lane_rd_word;
  logic [GRAM_LANES-1:0]       lane_take;
  logic [GRAM_LANES-1:0][1:0]  lane_take_macro;
  logic [GRAM_LANES-1:0][63:0] lane_old;
  logic [GRAM_LANES-1:0]       lane_wr_en;
  logic [GRAM_LANES-1:0][1:0]  lane_wr_macro;
  logic [GRAM_LANES-1:0][6:0]  lane_wr_word;
  logic [GRAM_LANES-1:0][63:0] lane_wr_data;
  logic [GRAM_LANES-1:0]       lane_wr_last;

  for (genvar lane = 0; lane < GRAM_LANES; lane++) begin : gen_gram
    dpde_gram_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .busy          (busy),
      .gram_active   (gram_active),
      .gram_cycle    (gram_cycle),
      .gram_pa       (gram_pa),
      .gram_no_read  (gram_no_read),
      .gram_last     (gram_last),
      .terms         (terms),
      .rd_en         (lane_rd_en[lane]),
      .rd_macro      (lane_rd_macro[lane]),
      .rd_word       (lane_rd_word[lane]),
      .rd_take       (lane_take[lane]),
      .rd_take_macro (lane_take_macro[lane]),
      .old_word      (lane_old[lane]),
      .wr_en         (lane_wr_en[lane]),
      .wr_macro      (lane_wr_macro[lane]),
      .wr_word       (lane_wr_word[lane]),
      .wr_data       (lane_wr_data[lane]),
      .wr_last       (lane_wr_last[lane])
    );
  end

  assign last_write = |lane_wr_last;
  assign accum_done = last_write;

  dpde_gram_port u_gram_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .lane_rd_en      (lane_rd_en),
    .lane_rd_macro   (lane_rd_macro),
    .lane_rd_word    (lane_rd_word),
    .lane_take       (lane_take),
    .lane_take_macro (lane_take_macro),
    .lane_old        (lane_old),
    .lane_wr_en      (lane_wr_en),
    .lane_wr_macro   (lane_wr_macro),
    .lane_wr_word    (lane_wr_word),
    .lane_wr_data    (lane_wr_data),
    .gram_rd_en      (gram_rd_en),
    .gram_rd_macro   (gram_rd_macro),
    .gram_rd_word    (gram_rd_word),
    .gram_rd_data    (gram_rd_data),
    .gram_re         (gram_re),
    .gram_raddr      (gram_raddr),
    .gram_rdata      (gram_rdata),
    .gram_we         (gram_we),
    .gram_waddr      (gram_waddr),
    .gram_wdata      (gram_wdata)
  );

endmodule
