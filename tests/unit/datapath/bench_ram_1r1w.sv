// Behavioural two-port macro: a read returns the old word when the write
// port writes the same word in that cycle, and a marker pattern follows any
// cycle without a read.
module bench_ram_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [BITS-1:0]      rdata,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [BITS-1:0]      wdata
);

  logic [BITS-1:0] mem [WORDS];

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    rdata <= re ? mem[raddr] : {(BITS / 4){4'ha}};
  end

endmodule
