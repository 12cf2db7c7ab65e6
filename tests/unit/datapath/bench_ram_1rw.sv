// Behavioural single-port macro: read data one cycle after the access, and
// a marker pattern after any cycle without a read, so that nothing can rely
// on the output holding.
module bench_ram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata
);

  logic [BITS-1:0] mem [WORDS];

  always_ff @(posedge clk) begin
    if (ce && we) mem[addr] <= wdata;
    rdata <= ce && !we ? mem[addr] : {(BITS / 4){4'ha}};
  end

endmodule
