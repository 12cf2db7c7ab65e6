// DFE capture with the 513 pin registers, the interleave sort and the write
// side. While armed, every valid beat is written to all eight capture macros
// at the next sample address, and after the 256th write the unit disarms.
module dpde_capture
  import dpde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cap_valid,
  input  logic [511:0]      cap_data,

  input  logic              arm,
  output logic              load_done,

  output logic              wr_en,
  output logic [7:0]        wr_addr,
  output logic [7:0][63:0]  wr_data
);

  logic         armed;
  logic         last_beat;
  logic [511:0] beat;
  logic         data_clk;

  assign last_beat = wr_en && wr_addr == 8'd255;

  // pin registers
  dpde_icg u_data_gate (
    .clk         (clk),
    .enable      (armed),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat <= cap_data;
  end

  // A beat is taken in the cycle it is on the pins, so the write of the
  // 256th beat is still in flight when the next beat arrives. last_beat
  // closes the window in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      load_done <= 1'b0;
    end else begin
      wr_en <= cap_valid && armed && !last_beat && !arm;
      load_done <= last_beat;
      if (arm) begin
        armed <= 1'b1;
        wr_addr <= '0;
      end else begin
        if (wr_en) wr_addr <= wr_addr + 8'd1;
        if (last_beat) armed <= 1'b0;
      end
    end
  end

  // interleave sort
  for (genvar pa = 0; pa < PAS; pa++) begin : gen_sort
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_bit
      assign wr_data[pa][bit_index] = beat[PAS * bit_index + pa];
    end
  end

endmodule
