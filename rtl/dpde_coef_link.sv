// Two-entry output buffer between the solver and the DFE coefficient pins.
// The pins are driven by the output entry, and a skid entry catches the word
// that the solver hands over in the cycle the DFE stops taking. The raw
// dfe_coef_ready only steers the two entries, so its path from the pin stays
// short, and in_ready comes from the skid entry's flop alone.
module dpde_coef_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        frame_taken,

  output logic        dfe_coef_valid,
  output logic        dfe_coef_first,
  output logic        dfe_coef_last,
  output logic [31:0] dfe_coef_data,
  input  logic        dfe_coef_ready
);

  logic        skid_valid;
  logic        skid_first;
  logic        skid_last;
  logic [31:0] skid_data;

  // the solver may hand over a word whenever the skid entry is free
  assign in_ready = !skid_valid;

  logic in_take;
  logic out_free;

  assign in_take = in_valid && !skid_valid;
  assign out_free = !dfe_coef_valid || dfe_coef_ready;

  // entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_coef_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      dfe_coef_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  // output entry, with the frame marks kept defined while nothing is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_coef_first <= 1'b0;
      dfe_coef_last <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        dfe_coef_first <= skid_first;
        dfe_coef_last <= skid_last;
      end else begin
        dfe_coef_first <= in_valid && in_first;
        dfe_coef_last <= in_valid && in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        dfe_coef_data <= skid_data;
      end else begin
        dfe_coef_data <= in_data;
      end
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!out_free && in_take) begin
      skid_first <= in_first;
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

  // end of frame, one cycle after the DFE takes the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= dfe_coef_valid && dfe_coef_ready && dfe_coef_last;
    end
  end

endmodule
