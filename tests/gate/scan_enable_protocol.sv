`timescale 1ns / 1ps

// scan_out is never strobed within one shift period after scan_en changes
module scan_enable_protocol #(
  parameter real SHIFT_PERIOD_NS = 10.0
) (
  input logic scan_en
);

  realtime changed_at;
  bit changed;
  int strobes;
  int violations;

  always @(scan_en) begin
    changed_at = $realtime;
    changed = 1'b1;
  end

  // the bench calls this each time it samples scan_out
  task automatic strobe();
    strobes++;
    if (changed && $realtime - changed_at < SHIFT_PERIOD_NS) begin
      violations++;
      $display("GATE FAIL %0.1f ns scan_out strobed %0.1f ns after scan_en changed, under the %0.1f ns shift period",
               $realtime, $realtime - changed_at, SHIFT_PERIOD_NS);
    end
  endtask

  final
    $display("scan_en protocol: %0d strobes, %0d within a shift period of a scan_en change", strobes,
             violations);

endmodule
