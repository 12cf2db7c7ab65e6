// Behavioural model of the fakeram7_256x32 macro, pins as in the kit's LEF and Liberty
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // An unknown enable or address spoils the read data and, where a write may
  // happen, the words it could reach, so that X problems stay visible.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

endmodule
