// Integer to solver float, one register stage after the input register.
module dpde_solver_itof (
  input  logic        clk,
  input  logic [33:0] in_value,
  output logic [31:0] out_result
);

  logic signed [33:0] value;

  always_ff @(posedge clk) begin
    value <= in_value;
  end

  // redundant sign bits
  logic [32:0] sign_change;
  logic [5:0]  lead;

  assign sign_change = value[33:1] ^ value[32:0];

  always_comb begin
    lead = 6'd33;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (sign_change[bit_index]) lead = 6'(32 - bit_index);
    end
  end

  logic signed [33:0] count_value;
  logic [5:0]         count_lead;

  always_ff @(posedge clk) begin
    count_value <= value;
    count_lead <= lead;
  end

  // normalize
  logic [33:0]       shifted;
  logic signed [7:0] exp;

  assign shifted = count_value << count_lead;
  assign exp = 8'sd10 - 8'(count_lead);
  assign out_result = (shifted[33] == shifted[32]) ? {8'h80, 24'h0} : {exp, 24'(shifted >> 10)};

endmodule
