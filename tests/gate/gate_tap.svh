// TAP driver shared by the gate-level benches, included inside the bench module

localparam logic [3:0] IR_SCAN_MODE    = 4'b0100;
localparam logic [3:0] IR_MBIST_RUN    = 4'b0101;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
localparam logic [3:0] IR_MBIST_MODE   = 4'b0111;

localparam logic [31:0] IDCODE_VALUE = 32'h1D9D_E001;
localparam real TCK_PERIOD_NS = 20.0;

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

// Capture-IR loads 0001, so the low two bits read back must be 01
task automatic tap_instruction(input logic [3:0] code, output bit captured_ok);
  logic [127:0] captured;
  tap_scan(1'b1, 4, 128'(code), captured);
  captured_ok = captured[1:0] === 2'b01;
endtask

task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  tap_scan(1'b0, length, data_in, data_out);
endtask
