// Capture read fan-in. A register after each capture macro is clocked only
// in the cycle its read data appear, and each lane selects its y from four of
// them. The basis takes the current PA's own word from the same registers.
module dpde_read_fanin
  import dpde_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  input  logic [7:0]        read_d1,
  input  logic [7:0][63:0]  cap_rdata,

  input  logic [1:0]        source,
  input  logic [2:0]        pa,
  output logic [1:0][31:0]  lane_y,
  output logic [63:0]       own_word
);

  logic [63:0] word [PAS];

  for (genvar q = 0; q < PAS; q++) begin : gen_macro
    logic        gated_clk;
    logic [63:0] held;

    dpde_icg u_gate (
      .clk         (clk),
      .enable      (read_d1[q]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= cap_rdata[q];
    end

    assign word[q] = held;
  end

  // lane 0 reads PAs 0 to 3, lane 1 PAs 4 to 7
  assign lane_y[0] = word[{1'b0, source}][63:32];
  assign lane_y[1] = word[{1'b1, source}][63:32];
  assign own_word = word[pa];

endmodule
