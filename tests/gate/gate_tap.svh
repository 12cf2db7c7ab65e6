// TAP driver shared by the gate-level benches, included inside the bench module

// The instruction codes and register lengths come as plusargs from the
// hand-off files, so that a wrong instruction list fails the bench.
localparam real TCK_PERIOD_NS = 20.0;
localparam int IR_LENGTH_MAX = 16;

int ir_length;
logic [IR_LENGTH_MAX-1:0] capture_ir;

function automatic logic [127:0] tap_plusarg(input string name, input bit binary = 1'b0);
  logic [127:0] value;
  value = '0;
  if (!$value$plusargs({name, binary ? "=%b" : "=%d"}, value))
    fail($sformatf("no +%s given from the hand-off files", name));
  return value;
endfunction

task automatic tap_read_ir();
  ir_length = int'(tap_plusarg("ir_length"));
  capture_ir = IR_LENGTH_MAX'(tap_plusarg("capture_ir", 1'b1));
  if (ir_length < 2 || ir_length > IR_LENGTH_MAX) begin
    fail($sformatf("instruction register length %0d out of range", ir_length));
    ir_length = 2;
  end
endtask

// tms and tdi change on the falling edge, tdo is read on the rising edge
task automatic tap_step(input logic mode, input logic data, output logic out);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  out = tdo;
endtask

task automatic tap_reset();
  logic out;
  trst_n = 1'b0;
  #(TCK_PERIOD_NS);
  trst_n = 1'b1;
  tap_step(1'b0, 1'b0, out);
endtask

// From Run-Test/Idle through one scan of the instruction or data register
// and back to Run-Test/Idle; bit 0 goes in and comes out first.
task automatic tap_scan(input bit instruction, input int length, input logic [127:0] data_in,
                        output logic [127:0] data_out);
  logic out;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  if (instruction)
    tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out);
    data_out[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// The instruction register must shift out its Capture-IR value
task automatic tap_instruction(input logic [IR_LENGTH_MAX-1:0] code, output bit captured_ok);
  logic [127:0] captured;
  logic [IR_LENGTH_MAX-1:0] mask;
  tap_scan(1'b1, ir_length, 128'(code), captured);
  mask = (IR_LENGTH_MAX'(1) << ir_length) - 1'b1;
  captured_ok = (captured[IR_LENGTH_MAX-1:0] & mask) === (capture_ir & mask);
endtask

task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  tap_scan(1'b0, length, data_in, data_out);
endtask
