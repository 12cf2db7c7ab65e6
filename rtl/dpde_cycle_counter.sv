// saturating phase counter: loads START_VALUE on start, counts every cycle up to and including stop
module dpde_cycle_counter #(
  parameter int WIDTH = 20,
  parameter logic [WIDTH-1:0] START_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             stop,
  output logic [WIDTH-1:0] count
);

  logic counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
    end else if (start) begin
      counting <= 1'b1;
      count <= START_VALUE;
    end else if (counting) begin
      if (stop) begin
        counting <= 1'b0;
      end
      if (!(&count)) begin
        count <= count + 1'b1;
      end
    end
  end

endmodule
