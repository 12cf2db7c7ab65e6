// IEEE 1149.1 TAP with a 4-bit instruction register. The data registers
// share one 128-bit shift register, whose serial input enters at the top bit
// of the selected register's length. Every flop takes trst_n as an
// asynchronous clear and stays out of the scan chains.
module dpde_tap
  import dpde_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  output logic                    test_mode,
  output logic                    tap_active,
  output logic                    bist_run,
  output logic [12:0]             bist_mode,

  // from clk, qualified by the synchronized done
  input  logic                    bist_done,
  input  logic                    bist_refused,
  input  logic [MACROS-1:0]       bist_fail,
  input  logic [MACROS-1:0][7:0]  bist_first_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b0100;
  localparam logic [3:0] MBIST_RUN = 4'b0101;
  localparam logic [3:0] MBIST_STATUS = 4'b0110;
  localparam logic [3:0] MBIST_MODE = 4'b0111;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D9DE001;

  // state machine
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Low in Test-Logic-Reset, from a flop of its own for the crossing into
  // clk, where it clears a BIST request kept through rst_n
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_active <= 1'b0;
    end else begin
      tap_active <= state_next != TEST_LOGIC_RESET;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Test mode and the run request come from flops of their own, so they
  // never glitch while the instruction register is decoded. The request
  // falls in Capture-IR, so every Update-IR that loads MBIST_RUN, also over
  // MBIST_RUN, gives the controller a new rising edge. It stays high for at
  // least three tck cycles (Select-DR, Select-IR, Capture-IR) and low for at
  // least six (Shift-IR four times, Exit1-IR, Update-IR), far longer than the
  // two-stage synchronizer into clk needs.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IDCODE;
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IDCODE;
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else if (state == CAPTURE_IR) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      test_mode <= ir_shift == SCAN_MODE;
      bist_run <= ir_shift == MBIST_RUN;
    end
  end

  // instruction decode
  logic select_idcode;
  logic select_status;
  logic select_mode;
  logic select_bypass;

  assign select_idcode = ir == IDCODE;
  assign select_status = ir == MBIST_STATUS;
  assign select_mode = ir == MBIST_MODE;
  assign select_bypass = !select_idcode && !select_status && !select_mode;

  // BIST results
  logic         done_sync;
  logic [127:0] status;

  // The synchronizer has a synchronous reset, so it is cleared by the
  // Test-Logic-Reset state, which trst_n forces, rather than by trst_n.
  dpde_sync u_done_sync (
    .clk   (tck),
    .rst_n (state != TEST_LOGIC_RESET),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign status = done_sync ? {bist_first_fail, bist_fail, bist_refused, 1'b1} : '0;

  // data registers
  logic [127:0] dr;
  logic [127:0] dr_shifted;

  always_comb begin
    dr_shifted = {tdi, dr[127:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end
    if (select_mode) begin
      dr_shifted[12] = tdi;
    end
    if (select_bypass) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr <= 128'(IDCODE_VALUE);
      end else if (select_status) begin
        dr <= status;
      end else if (select_mode) begin
        dr <= 128'(bist_mode);
      end else begin
        dr <= '0;
      end
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_mode <= '0;
    end else if (state == UPDATE_DR && select_mode) begin
      bist_mode <= dr[12:0];
    end
  end

  // TDO launched on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
