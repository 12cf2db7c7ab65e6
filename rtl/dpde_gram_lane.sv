// Gram lane. It forms one rounded product conj(phi_i) phi_j, or conj(phi_i) y,
// a cycle and adds it into its Gram word by a read-modify-write. In Gram cycle c the
// lane takes entry c * GRAM_LANES + LANE of the schedule, so the lanes of one
// cycle always use different macros.
module dpde_gram_lane
  import dpde_pkg::*;
#(
  parameter int LANE = 0,
  localparam int SLOT_BITS = $clog2(SLOT_CYCLES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 busy,

  input  logic                 gram_active,
  input  logic [SLOT_BITS-1:0] gram_cycle,
  input  logic [2:0]           gram_pa,
  input  logic                 gram_no_read,
  input  logic                 gram_last,
  input  logic [9:0][31:0]     terms,

  output logic                 rd_en,
  output logic [1:0]           rd_macro,
  output logic [6:0]           rd_word,
  output logic                 rd_take,
  output logic [1:0]           rd_take_macro,
  input  logic [63:0]          old_word,

  output logic                 wr_en,
  output logic [1:0]           wr_macro,
  output logic [6:0]           wr_word,
  output logic [63:0]          wr_data,
  output logic                 wr_last
);

  // schedule lookups, written as loops over the table so that no index
  // runs past its end
  function automatic logic [3:0] row_of(input logic [SLOT_BITS-1:0] cycle);
    logic [3:0] row;
    row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (int'(cycle) * GRAM_LANES + LANE == e) row = 4'(ENTRY_ROW[e]);
    end
    return row;
  endfunction

  function automatic logic [3:0] col_of(input logic [SLOT_BITS-1:0] cycle);
    logic [3:0] col;
    col = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (int'(cycle) * GRAM_LANES + LANE == e) col = 4'(ENTRY_COL[e]);
    end
    return col;
  endfunction

  function automatic logic [31:0] term_of(input logic [9:0][31:0] all, input logic [3:0] index);
    logic [31:0] term;
    term = '0;
    for (int t = 0; t < 10; t++) begin
      if (index == 4'(t)) term = all[t];
    end
    return term;
  endfunction

  logic gated_clk;

  dpde_icg u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // entry of this cycle
  logic [6:0] entry;
  logic       valid;
  logic [3:0] row;
  logic [3:0] col;
  logic [6:0] word;

  assign entry = 7'(gram_cycle) * 7'(GRAM_LANES) + 7'(LANE);
  assign valid = gram_active && entry < 7'(ENTRIES);
  assign row = row_of(gram_cycle);
  assign col = col_of(gram_cycle);
  assign word = 7'(GRAM_WORDS_PER_PA) * {4'd0, gram_pa} + {2'd0, entry[6:2]};

  // control, one stage per pipeline register
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       read_1;
  logic       last_1;
  logic       last_2;
  logic       last_3;
  logic [1:0] macro_1;
  logic [1:0] macro_2;
  logic [1:0] macro_3;
  logic [6:0] word_1;
  logic [6:0] word_2;
  logic [6:0] word_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      read_1 <= 1'b0;
      rd_take <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      wr_en <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      read_1 <= valid && !gram_no_read;
      rd_take <= read_1;
      last_1 <= valid && gram_last;
      last_2 <= last_1;
      last_3 <= last_2;
      wr_en <= valid_3;
      wr_last <= last_3;
    end
  end

  always_ff @(posedge gated_clk) begin
    macro_1 <= entry[1:0];
    macro_2 <= macro_1;
    macro_3 <= macro_2;
    wr_macro <= macro_3;
    word_1 <= word;
    word_2 <= word_1;
    word_3 <= word_2;
    wr_word <= word_3;
  end

  assign rd_en = read_1;
  assign rd_macro = macro_1;
  assign rd_word = word_1;
  assign rd_take_macro = macro_2;

  // operands
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  logic [31:0] row_term;
  logic [31:0] col_term;

  assign row_term = term_of(terms, row);
  assign col_term = term_of(terms, col);

  always_ff @(posedge gated_clk) begin
    a_i <= row_term[15:0];
    a_q <= row_term[31:16];
    b_i <= col_term[15:0];
    b_q <= col_term[31:16];
  end

  // conj(a) * b, first stage
  logic signed [25:0] re_low;
  logic signed [24:0] re_high;
  logic signed [25:0] im_low;
  logic signed [24:0] im_high;

  dpde_product_sum #(.SUBTRACT(1'b0)) u_re (
    .clk  (gated_clk),
    .a1   (a_i),
    .b1   (b_i),
    .a2   (a_q),
    .b2   (b_q),
    .low  (re_low),
    .high (re_high)
  );

  dpde_product_sum #(.SUBTRACT(1'b1)) u_im (
    .clk  (gated_clk),
    .a1   (a_i),
    .b1   (b_q),
    .a2   (a_q),
    .b2   (b_i),
    .low  (im_low),
    .high (im_high)
  );

  // rounded product, rnd(., 11)
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;

  always_ff @(posedge gated_clk) begin
    product_re <= 22'((33'($signed({re_high, 8'd0})) + 33'(re_low) + 33'sd1024) >>> 11);
    product_im <= 22'((33'($signed({im_high, 8'd0})) + 33'(im_low) + 33'sd1024) >>> 11);
  end

  // add into the old word
  always_ff @(posedge gated_clk) begin
    wr_data[31:0] <= old_word[31:0] + 32'(product_re);
    wr_data[63:32] <= old_word[63:32] + 32'(product_im);
  end

endmodule
