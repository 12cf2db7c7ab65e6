// Coefficient cache with the 32 coupling words of the current PA, and the
// coupling macro's port, shared by the register port and the refill.
// A refill reads the next PA's words in the order the lanes use them, one a
// cycle from the start of a PA's last sample, so that each word is replaced
// after its last use and before its first use in the next PA.
module dpde_coef_cache
  import dpde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register port access
  input  logic              cpl_req,
  input  logic              cpl_write,
  input  logic [7:0]        cpl_addr,
  input  logic [31:0]       cpl_wdata,
  output logic              cpl_ack,
  output logic [31:0]       cpl_rdata,

  input  logic              refill_start,
  input  logic [2:0]        refill_pa,

  // lane l reads word 16l + index
  input  logic [3:0]        index,
  output logic [1:0][31:0]  lane_coef,

  // coupling macro
  output logic              mem_ce,
  output logic              mem_we,
  output logic [7:0]        mem_addr,
  output logic [31:0]       mem_wdata,
  input  logic [31:0]       mem_rdata
);

  // Refill order r: lane r[0], lane index r[4:1]. The index is 4 * tap +
  // source, so the coupling word of order r is {pa, r[0], r[2:1], r[4:3]}.
  logic       filling;
  logic [4:0] fill_count;
  logic [2:0] fill_pa;
  logic       fill_read;
  logic [4:0] fill_order;
  logic [2:0] fill_word_pa;

  assign fill_read = refill_start || filling;
  assign fill_order = refill_start ? 5'd0 : fill_count;
  assign fill_word_pa = refill_start ? refill_pa : fill_pa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_count <= '0;
      fill_pa <= '0;
    end else if (refill_start) begin
      filling <= 1'b1;
      fill_count <= 5'd1;
      fill_pa <= refill_pa;
    end else if (filling) begin
      fill_count <= fill_count + 5'd1;
      if (fill_count == 5'd31) filling <= 1'b0;
    end
  end

  // macro port, from registers
  logic       fill_q;
  logic       fill_d1;
  logic       fill_d2;
  logic       port_read_q;
  logic       port_q;
  logic       port_d1;
  logic       data_d1;
  logic [4:0] slot_q;
  logic [4:0] slot_d1;
  logic [4:0] slot_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      fill_q <= 1'b0;
      fill_d1 <= 1'b0;
      fill_d2 <= 1'b0;
      port_q <= 1'b0;
      port_read_q <= 1'b0;
      port_d1 <= 1'b0;
      data_d1 <= 1'b0;
      cpl_ack <= 1'b0;
    end else begin
      mem_ce <= fill_read || cpl_req;
      mem_we <= cpl_req && cpl_write;
      fill_q <= fill_read && !cpl_req;
      fill_d1 <= fill_q;
      fill_d2 <= fill_d1;
      port_q <= cpl_req;
      port_read_q <= cpl_req && !cpl_write;
      port_d1 <= port_q;
      data_d1 <= fill_q || port_read_q;
      cpl_ack <= port_d1;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= cpl_req ? cpl_addr : {fill_word_pa, fill_order[0], fill_order[2:1], fill_order[4:3]};
    mem_wdata <= cpl_wdata;
    slot_q <= {fill_order[0], fill_order[4:1]};
    slot_d1 <= slot_q;
    slot_d2 <= slot_d1;
  end

  // read data register
  logic        data_clk;
  logic [31:0] read_data;

  dpde_icg u_data_gate (
    .clk         (clk),
    .enable      (data_d1),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= mem_rdata;
  end

  assign cpl_rdata = read_data;

  // cache words, one clock gate each
  logic [31:0] word [32];

  for (genvar w = 0; w < 32; w++) begin : gen_word
    logic        gated_clk;
    logic [31:0] held;

    dpde_icg u_gate (
      .clk         (clk),
      .enable      (fill_d2 && slot_d2 == 5'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= read_data;
    end

    assign word[w] = held;
  end

  assign lane_coef[0] = word[{1'b0, index}];
  assign lane_coef[1] = word[{1'b1, index}];

endmodule
