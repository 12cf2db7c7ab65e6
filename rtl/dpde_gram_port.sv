// Gram store ports. Each macro's read and write port serves the lane whose
// entry maps to it, or the solver's reads while accumulation is idle. A
// register after the read ports holds each lane's old word; lane 0's also
// returns the solver's reads.
module dpde_gram_port
  import dpde_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         busy,

  // lanes
  input  logic [GRAM_LANES-1:0]        lane_rd_en,
  input  logic [GRAM_LANES-1:0][1:0]   lane_rd_macro,
  input  logic [GRAM_LANES-1:0][6:0]   lane_rd_word,
  input  logic [GRAM_LANES-1:0]        lane_take,
  input  logic [GRAM_LANES-1:0][1:0]   lane_take_macro,
  output logic [GRAM_LANES-1:0][63:0]  lane_old,
  input  logic [GRAM_LANES-1:0]        lane_wr_en,
  input  logic [GRAM_LANES-1:0][1:0]   lane_wr_macro,
  input  logic [GRAM_LANES-1:0][6:0]   lane_wr_word,
  input  logic [GRAM_LANES-1:0][63:0]  lane_wr_data,

  // solver
  input  logic                         gram_rd_en,
  input  logic [1:0]                   gram_rd_macro,
  input  logic [6:0]                   gram_rd_word,
  output logic [63:0]                  gram_rd_data,

  // macros
  output logic [3:0]                   gram_re,
  output logic [3:0][6:0]              gram_raddr,
  input  logic [3:0][63:0]             gram_rdata,
  output logic [3:0]                   gram_we,
  output logic [3:0][6:0]              gram_waddr,
  output logic [3:0][63:0]             gram_wdata
);

  // macro ports
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      gram_re[m] = gram_rd_en && gram_rd_macro == 2'(m);
      gram_raddr[m] = gram_rd_word;
      gram_we[m] = 1'b0;
      gram_waddr[m] = '0;
      gram_wdata[m] = '0;
      for (int l = 0; l < GRAM_LANES; l++) begin
        if (lane_rd_en[l] && lane_rd_macro[l] == 2'(m)) begin
          gram_re[m] = 1'b1;
          gram_raddr[m] = lane_rd_word[l];
        end
        if (lane_wr_en[l] && lane_wr_macro[l] == 2'(m)) begin
          gram_we[m] = 1'b1;
          gram_waddr[m] = lane_wr_word[l];
          gram_wdata[m] = lane_wr_data[l];
        end
      end
    end
  end

  // old words, zero where a lane skips the read
  logic       solver_take;
  logic [1:0] solver_macro;
  logic       old_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_take <= 1'b0;
    end else begin
      solver_take <= gram_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    solver_macro <= gram_rd_macro;
  end

  dpde_icg u_gate (
    .clk         (clk),
    .enable      (busy || solver_take),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    for (int l = 0; l < GRAM_LANES; l++) begin
      lane_old[l] <= lane_take[l] ? gram_rdata[lane_take_macro[l]] : '0;
    end
    if (solver_take) lane_old[0] <= gram_rdata[solver_macro];
  end

  assign gram_rd_data = lane_old[0];

endmodule
