// Single-port macro wrapper. The functional port goes straight to the macro
// pins. While BIST is active the registered broadcast drives the macro
// instead, and every BIST read is compared in the cycle its data arrive,
// setting a sticky fail flag and recording the first failing address.
module dpde_mem_1rw
  import dpde_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int MACRO_ID = 0,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  bist_bus_t            bist,

  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata,

  output logic                 fail,
  output logic [7:0]           first_fail
);

  // BIST clock gate
  logic bist_clk;
  logic bist_active;
  logic bist_clear;

  dpde_icg u_bist_icg (
    .clk         (clk),
    .enable      (bist.active | bist.clear | bist_active | bist_clear),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // broadcast stage
  logic                 in_range;
  logic                 bist_read;
  logic                 bist_write;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_data;
  logic                 bist_checkerboard;
  logic                 bist_inject;

  assign in_range = 32'(bist.addr) < WORDS;

  // The gate's own enable terms run on the free clock, so the gate settles
  // one cycle after the controller's reset whatever the flops held before.
  always_ff @(posedge clk) begin
    bist_active <= bist.active;
    bist_clear <= bist.clear;
  end

  always_ff @(posedge bist_clk) begin
    bist_read <= bist.read & in_range;
    bist_write <= bist.write & in_range;
    bist_addr <= ADDR_BITS'(bist.addr);
    bist_data <= bist.data;
    bist_checkerboard <= bist.checkerboard;
    bist_inject <= bist.inject && bist.inject_macro == 4'(MACRO_ID) && bist.addr == bist.inject_addr;
  end

  // background pattern, the same in every even and in every odd column
  logic            even_value;
  logic            odd_value;
  logic [BITS-1:0] pattern;

  assign even_value = bist_data ^ (bist_checkerboard & bist_addr[0]);
  assign odd_value = bist_data ^ (bist_checkerboard & !bist_addr[0]);
  assign pattern = {(BITS / 2){odd_value, even_value}};

  // macro pins
  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [BITS-1:0]      macro_wdata;
  logic [BITS-1:0]      macro_rdata;

  // Every enable is forced low in shift, so scan patterns never touch the
  // array.
  assign macro_ce = !scan_en && (bist_active ? (bist_read | bist_write) : ce);
  assign macro_we = !scan_en && (bist_active ? bist_write : we);
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? (pattern | BITS'(bist_inject)) : wdata;

  if (BITS == 32) begin : gen_macro_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else if (BITS == 64) begin : gen_macro_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end

  assign rdata = macro_rdata;

  // compare stage
  // The read word is reduced by columns and the expected values only pick
  // the result, so the late read data see no wide fan-out of the pattern.
  logic                 check;
  logic [ADDR_BITS-1:0] check_addr;
  logic                 check_even;
  logic                 check_odd;
  logic [BITS/2-1:0]    even_bits;
  logic [BITS/2-1:0]    odd_bits;
  logic                 even_wrong;
  logic                 odd_wrong;
  logic                 mismatch;

  always_ff @(posedge bist_clk) begin
    check <= bist_read;
    check_addr <= bist_addr;
    check_even <= even_value;
    check_odd <= odd_value;
  end

  for (genvar column = 0; column < BITS / 2; column++) begin : gen_columns
    assign even_bits[column] = macro_rdata[2 * column];
    assign odd_bits[column] = macro_rdata[2 * column + 1];
  end

  assign even_wrong = check_even ? !(&even_bits) : |even_bits;
  assign odd_wrong = check_odd ? !(&odd_bits) : |odd_bits;
  assign mismatch = check && (even_wrong || odd_wrong);

  // sticky result
  logic [ADDR_BITS-1:0] fail_addr;

  always_ff @(posedge bist_clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= check_addr;
    end
  end

  assign first_fail = 8'(fail_addr);

endmodule
