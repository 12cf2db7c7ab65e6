// LDL^H solver. On start we take PA 0 to 7 in turn: copy the PA's 54 Gram
// words into the solver macro as floats, factor the matrix in place, run the
// forward and back substitutions and send the PA's nine coefficients to the
// link. The loops issue one micro-operation a cycle in program order, and a
// scoreboard on the sixteen working registers holds an operation until its
// operands have been written back, so the program does not depend on the
// latencies of the float units.
module dpde_solver
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] loading,

  // Gram store read
  output logic        gram_rd_en,
  output logic [1:0]  gram_rd_macro,
  output logic [6:0]  gram_rd_word,
  input  logic [63:0] gram_rd_data,

  // solver macro
  output logic        sol_re,
  output logic [5:0]  sol_raddr,
  input  logic [63:0] sol_rdata,
  output logic        sol_we,
  output logic [5:0]  sol_waddr,
  output logic [63:0] sol_wdata,

  // coefficient words to the link
  output logic        coef_valid,
  output logic        coef_first,
  output logic        coef_last,
  output logic [31:0] coef_data,
  input  logic        coef_ready,

  output logic [7:0]  singular
);

  typedef enum logic [3:0] {
    IDLE,
    COPY,
    DIAG_INIT,
    DIAG_STEP,
    PIVOT,
    ROW_INIT,
    ROW_STEP,
    ROW_SCALE,
    FORWARD_INIT,
    FORWARD_STEP,
    FORWARD_STORE,
    BACK_INIT,
    BACK_STEP,
    BACK_STORE,
    SEND
  } phase_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_MUL,
    OP_ADD,
    OP_SUB,
    OP_LOAD,
    OP_STORE,
    OP_RECIP,
    OP_CHECK
  } op_kind_t;

  // A load writes the register pair {dst + 1, dst} with the {im, re} halves
  // of a macro word, and a store writes {b, a}.
  typedef struct packed {
    op_kind_t   kind;
    logic [3:0] dst;
    logic [3:0] a;
    logic [3:0] b;
    logic       rhs;
    logic [3:0] row;
    logic [3:0] column;
  } op_t;

  // working registers
  localparam logic [3:0] REG_PIVOT = 4'd0;
  localparam logic [3:0] REG_TEMP = 4'd1;
  localparam logic [3:0] REG_PRODUCT0 = 4'd2;
  localparam logic [3:0] REG_PRODUCT1 = 4'd3;
  localparam logic [3:0] REG_PRODUCT2 = 4'd4;
  localparam logic [3:0] REG_PRODUCT3 = 4'd5;
  localparam logic [3:0] REG_DIAG = 4'd6;
  localparam logic [3:0] REG_RECIP = 4'd7;
  localparam logic [3:0] REG_A_RE = 4'd8;
  localparam logic [3:0] REG_A_IM = 4'd9;
  localparam logic [3:0] REG_B_RE = 4'd10;
  localparam logic [3:0] REG_B_IM = 4'd11;
  localparam logic [3:0] REG_W_RE = 4'd12;
  localparam logic [3:0] REG_W_IM = 4'd13;
  localparam logic [3:0] REG_X_RE = 4'd14;
  localparam logic [3:0] REG_X_IM = 4'd15;

  // macro layout
  // The upper triangle of G is stored row by row from word 0, and U, the
  // pivots d and their reciprocals overwrite it in place ({rd, d} on the
  // diagonal). r, z and c share words 45 to 53.
  localparam logic [5:0] RHS_BASE = 6'd45;

  function automatic logic [5:0] upper_address(input logic [3:0] row, input logic [3:0] column);
    logic [5:0] base;
    case (row)
      4'd0: base = 6'd0;
      4'd1: base = 6'd8;
      4'd2: base = 6'd15;
      4'd3: base = 6'd21;
      4'd4: base = 6'd26;
      4'd5: base = 6'd30;
      4'd6: base = 6'd33;
      4'd7: base = 6'd35;
      default: base = 6'd36;
    endcase
    return base + {2'b00, column};
  endfunction

  // {diagonal, address} of each Gram entry, padded to 64 words
  typedef logic [6:0] target_table_t [64];

  function automatic target_table_t copy_targets();
    target_table_t targets;
    for (int entry = 0; entry < 64; entry++) begin
      targets[entry] = '0;
      if (entry < ENTRIES) begin
        if (ENTRY_COL[entry] == TERMS) begin
          targets[entry] = {1'b0, RHS_BASE + 6'(ENTRY_ROW[entry])};
        end else begin
          targets[entry] = {ENTRY_ROW[entry] == ENTRY_COL[entry],
                            upper_address(4'(ENTRY_ROW[entry]), 4'(ENTRY_COL[entry]))};
        end
      end
    end
    return targets;
  endfunction

  localparam target_table_t COPY_TARGETS = copy_targets();

  // program helpers
  function automatic op_t arith(input op_kind_t kind, input logic [3:0] dst,
                                input logic [3:0] a, input logic [3:0] b);
    op_t op;
    op = '0;
    op.kind = kind;
    op.dst = dst;
    op.a = a;
    op.b = b;
    return op;
  endfunction

  function automatic op_t load_upper(input logic [3:0] dst, input logic [3:0] row,
                                     input logic [3:0] column);
    op_t op;
    op = '0;
    op.kind = OP_LOAD;
    op.dst = dst;
    op.row = row;
    op.column = column;
    return op;
  endfunction

  function automatic op_t load_rhs(input logic [3:0] dst, input logic [3:0] index);
    op_t op;
    op = '0;
    op.kind = OP_LOAD;
    op.dst = dst;
    op.rhs = 1'b1;
    op.column = index;
    return op;
  endfunction

  function automatic op_t store_upper(input logic [3:0] re, input logic [3:0] im,
                                      input logic [3:0] row, input logic [3:0] column);
    op_t op;
    op = '0;
    op.kind = OP_STORE;
    op.a = re;
    op.b = im;
    op.row = row;
    op.column = column;
    return op;
  endfunction

  function automatic op_t store_rhs(input logic [3:0] re, input logic [3:0] im,
                                    input logic [3:0] index);
    op_t op;
    op = '0;
    op.kind = OP_STORE;
    op.a = re;
    op.b = im;
    op.rhs = 1'b1;
    op.column = index;
    return op;
  endfunction

  // clock gate
  // The gate is also open while rst_n is low, so that the synchronous reset
  // reaches the gated registers.
  phase_t phase;
  logic   gated_clk;

  dpde_icg u_icg (
    .clk         (clk),
    .enable      (phase != IDLE || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sequencer state
  logic [2:0] pa;
  logic [3:0] step;
  logic [3:0] loop_j;
  logic [3:0] loop_i;
  logic [3:0] loop_k;
  logic       zero_words;

  // program
  op_t  op;
  logic op_last;

  always_comb begin
    op = '0;
    op_last = 1'b1;
    case (phase)
      DIAG_INIT: op = load_upper(REG_PIVOT, loop_j, loop_j);
      DIAG_STEP: begin
        op_last = step == 4'd6;
        case (step)
          4'd0: op = load_upper(REG_A_RE, loop_k, loop_j);
          4'd1: op = load_upper(REG_DIAG, loop_k, loop_k);
          4'd2: op = arith(OP_MUL, REG_PRODUCT0, REG_A_RE, REG_A_RE);
          4'd3: op = arith(OP_MUL, REG_PRODUCT1, REG_A_IM, REG_A_IM);
          4'd4: op = arith(OP_ADD, REG_TEMP, REG_PRODUCT0, REG_PRODUCT1);
          4'd5: op = arith(OP_MUL, REG_PRODUCT2, REG_TEMP, REG_DIAG);
          default: op = arith(OP_SUB, REG_PIVOT, REG_PIVOT, REG_PRODUCT2);
        endcase
      end
      PIVOT: begin
        op_last = step == 4'd2;
        case (step)
          4'd0: op = arith(OP_CHECK, REG_PIVOT, REG_PIVOT, REG_PIVOT);
          4'd1: op = arith(OP_RECIP, REG_RECIP, REG_PIVOT, REG_PIVOT);
          default: op = store_upper(REG_PIVOT, REG_RECIP, loop_j, loop_j);
        endcase
      end
      ROW_INIT: op = load_upper(REG_W_RE, loop_j, loop_i);
      // d[k] goes into the pivot register, because rd[j] must stay in place
      ROW_STEP: begin
        op_last = step == 4'd12;
        case (step)
          4'd0: op = load_upper(REG_A_RE, loop_k, loop_j);
          4'd1: op = load_upper(REG_B_RE, loop_k, loop_i);
          4'd2: op = load_upper(REG_PIVOT, loop_k, loop_k);
          4'd3: op = arith(OP_MUL, REG_PRODUCT0, REG_A_RE, REG_B_RE);
          4'd4: op = arith(OP_MUL, REG_PRODUCT1, REG_A_IM, REG_B_IM);
          4'd5: op = arith(OP_MUL, REG_PRODUCT2, REG_A_RE, REG_B_IM);
          4'd6: op = arith(OP_MUL, REG_PRODUCT3, REG_A_IM, REG_B_RE);
          4'd7: op = arith(OP_ADD, REG_X_RE, REG_PRODUCT0, REG_PRODUCT1);
          4'd8: op = arith(OP_SUB, REG_X_IM, REG_PRODUCT2, REG_PRODUCT3);
          4'd9: op = arith(OP_MUL, REG_PRODUCT0, REG_X_RE, REG_PIVOT);
          4'd10: op = arith(OP_MUL, REG_PRODUCT1, REG_X_IM, REG_PIVOT);
          4'd11: op = arith(OP_SUB, REG_W_RE, REG_W_RE, REG_PRODUCT0);
          default: op = arith(OP_SUB, REG_W_IM, REG_W_IM, REG_PRODUCT1);
        endcase
      end
      ROW_SCALE: begin
        op_last = step == 4'd2;
        case (step)
          4'd0: op = arith(OP_MUL, REG_PRODUCT0, REG_W_RE, REG_RECIP);
          4'd1: op = arith(OP_MUL, REG_PRODUCT1, REG_W_IM, REG_RECIP);
          default: op = store_upper(REG_PRODUCT0, REG_PRODUCT1, loop_j, loop_i);
        endcase
      end
      FORWARD_INIT: op = load_rhs(REG_W_RE, loop_i);
      FORWARD_STEP: begin
        op_last = step == 4'd9;
        case (step)
          4'd0: op = load_upper(REG_A_RE, loop_k, loop_i);
          4'd1: op = load_rhs(REG_B_RE, loop_k);
          4'd2: op = arith(OP_MUL, REG_PRODUCT0, REG_A_RE, REG_B_RE);
          4'd3: op = arith(OP_MUL, REG_PRODUCT1, REG_A_IM, REG_B_IM);
          4'd4: op = arith(OP_MUL, REG_PRODUCT2, REG_A_RE, REG_B_IM);
          4'd5: op = arith(OP_MUL, REG_PRODUCT3, REG_A_IM, REG_B_RE);
          4'd6: op = arith(OP_ADD, REG_X_RE, REG_PRODUCT0, REG_PRODUCT1);
          4'd7: op = arith(OP_SUB, REG_X_IM, REG_PRODUCT2, REG_PRODUCT3);
          4'd8: op = arith(OP_SUB, REG_W_RE, REG_W_RE, REG_X_RE);
          default: op = arith(OP_SUB, REG_W_IM, REG_W_IM, REG_X_IM);
        endcase
      end
      FORWARD_STORE: op = store_rhs(REG_W_RE, REG_W_IM, loop_i);
      // the diagonal scaling of z[i] is done here, as the start value of c
      BACK_INIT: begin
        op_last = step == 4'd3;
        case (step)
          4'd0: op = load_rhs(REG_W_RE, loop_i);
          4'd1: op = load_upper(REG_DIAG, loop_i, loop_i);
          4'd2: op = arith(OP_MUL, REG_W_RE, REG_W_RE, REG_RECIP);
          default: op = arith(OP_MUL, REG_W_IM, REG_W_IM, REG_RECIP);
        endcase
      end
      BACK_STEP: begin
        op_last = step == 4'd9;
        case (step)
          4'd0: op = load_upper(REG_A_RE, loop_i, loop_k);
          4'd1: op = load_rhs(REG_B_RE, loop_k);
          4'd2: op = arith(OP_MUL, REG_PRODUCT0, REG_A_RE, REG_B_RE);
          4'd3: op = arith(OP_MUL, REG_PRODUCT1, REG_A_IM, REG_B_IM);
          4'd4: op = arith(OP_MUL, REG_PRODUCT2, REG_A_RE, REG_B_IM);
          4'd5: op = arith(OP_MUL, REG_PRODUCT3, REG_A_IM, REG_B_RE);
          4'd6: op = arith(OP_SUB, REG_X_RE, REG_PRODUCT0, REG_PRODUCT1);
          4'd7: op = arith(OP_ADD, REG_X_IM, REG_PRODUCT2, REG_PRODUCT3);
          4'd8: op = arith(OP_SUB, REG_W_RE, REG_W_RE, REG_X_RE);
          default: op = arith(OP_SUB, REG_W_IM, REG_W_IM, REG_X_IM);
        endcase
      end
      BACK_STORE: op = store_rhs(REG_W_RE, REG_W_IM, loop_i);
      default: op = '0;
    endcase
  end

  // scoreboard
  logic [15:0] pending;
  logic [15:0] pending_set;
  logic [15:0] pending_clear;
  logic [3:0]  pair_low;
  logic [3:0]  pair_high;
  logic        ready_a;
  logic        ready_b;
  logic        free_dst;
  logic        free_pair;
  logic        recip_busy;
  logic        can_issue;
  logic        issue;

  assign pair_low = {op.dst[3:1], 1'b0};
  assign pair_high = {op.dst[3:1], 1'b1};
  assign ready_a = !pending[op.a];
  assign ready_b = !pending[op.b];
  assign free_dst = !pending[op.dst];
  assign free_pair = !pending[pair_low] && !pending[pair_high];

  always_comb begin
    case (op.kind)
      OP_MUL, OP_ADD, OP_SUB: can_issue = ready_a && ready_b && free_dst;
      OP_LOAD: can_issue = free_pair;
      OP_STORE: can_issue = ready_a && ready_b;
      OP_RECIP: can_issue = ready_a && free_dst && !recip_busy;
      OP_CHECK: can_issue = ready_a;
      default: can_issue = 1'b0;
    endcase
  end

  assign issue = can_issue;

  // working registers
  logic [31:0] work [16];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        pivot_bad;

  assign operand_a = work[op.a];
  assign operand_b = work[op.b];
  assign pivot_bad = operand_a[23] || !operand_a[22];

  // float units
  logic        mul_valid;
  logic [3:0]  mul_tag;
  logic [31:0] mul_result;
  logic        add_valid;
  logic [3:0]  add_tag;
  logic [31:0] add_result;
  logic        recip_valid;
  logic [3:0]  recip_tag;
  logic [31:0] recip_result;

  dpde_solver_fmul u_fmul (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (issue && op.kind == OP_MUL),
    .in_tag     (op.dst),
    .in_a       (operand_a),
    .in_b       (operand_b),
    .out_valid  (mul_valid),
    .out_tag    (mul_tag),
    .out_result (mul_result)
  );

  dpde_solver_fadd u_fadd (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .in_valid    (issue && (op.kind == OP_ADD || op.kind == OP_SUB)),
    .in_subtract (op.kind == OP_SUB),
    .in_tag      (op.dst),
    .in_a        (operand_a),
    .in_b        (operand_b),
    .out_valid   (add_valid),
    .out_tag     (add_tag),
    .out_result  (add_result)
  );

  dpde_solver_frecip u_frecip (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (issue && op.kind == OP_RECIP),
    .in_tag     (op.dst),
    .in_value   (operand_a),
    .busy       (recip_busy),
    .out_valid  (recip_valid),
    .out_tag    (recip_tag),
    .out_result (recip_result)
  );

  // loads in flight
  logic       load_issued;
  logic [2:0] load_issued_pair;
  logic       load_valid;
  logic [2:0] load_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_issued <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_issued <= issue && op.kind == OP_LOAD;
      load_valid <= load_issued;
    end
  end

  always_ff @(posedge gated_clk) begin
    load_issued_pair <= op.dst[3:1];
    load_pair <= load_issued_pair;
  end

  // write back
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (mul_valid && mul_tag == 4'(index)) work[index] <= mul_result;
      else if (add_valid && add_tag == 4'(index)) work[index] <= add_result;
      else if (recip_valid && recip_tag == 4'(index)) work[index] <= recip_result;
      else if (load_valid && load_pair == 3'(index / 2)) begin
        work[index] <= (index % 2 == 1) ? sol_rdata[63:32] : sol_rdata[31:0];
      end
    end
  end

  always_comb begin
    pending_set = '0;
    if (issue) begin
      case (op.kind)
        OP_MUL, OP_ADD, OP_SUB, OP_RECIP: pending_set[op.dst] = 1'b1;
        OP_LOAD: begin
          pending_set[pair_low] = 1'b1;
          pending_set[pair_high] = 1'b1;
        end
        default: pending_set = '0;
      endcase
    end
    pending_clear = '0;
    if (mul_valid) pending_clear[mul_tag] = 1'b1;
    if (add_valid) pending_clear[add_tag] = 1'b1;
    if (recip_valid) pending_clear[recip_tag] = 1'b1;
    if (load_valid) begin
      pending_clear[{load_pair, 1'b0}] = 1'b1;
      pending_clear[{load_pair, 1'b1}] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) pending <= '0;
    else pending <= (pending & ~pending_clear) | pending_set;
  end

  // Gram copy
  logic       copy_reading;
  logic [5:0] copy_entry;
  logic [6:0] copy_word;
  logic [4:0] copy_valid;
  logic [6:0] copy_target_1;
  logic [6:0] copy_target_2;
  logic [6:0] copy_target_3;
  logic [5:0] copy_target_4;
  logic [5:0] copy_target_5;
  logic [63:0] copy_data;
  logic [31:0] loading_copy;

  assign gram_rd_en = copy_reading;
  assign gram_rd_macro = copy_entry[1:0];
  assign gram_rd_word = copy_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) copy_valid <= '0;
    else copy_valid <= {copy_valid[3:0], copy_reading};
  end

  always_ff @(posedge gated_clk) begin
    copy_target_1 <= COPY_TARGETS[copy_entry];
    copy_target_2 <= copy_target_1;
    copy_target_3 <= copy_target_2;
    copy_target_4 <= copy_target_3[5:0];
    copy_target_5 <= copy_target_4;
    copy_data <= gram_rd_data;
  end

  // Loading is held from start on, and a local copy keeps the wire from the
  // controller out of the adder's cycle.
  always_ff @(posedge gated_clk) begin
    loading_copy <= loading;
  end

  // Loading is unsigned and the Gram word signed, so the diagonal sum
  // takes 34 bits.
  logic [33:0] convert_re;
  logic [33:0] convert_im;
  logic [31:0] float_re;
  logic [31:0] float_im;

  always_comb begin
    convert_re = 34'($signed(copy_data[31:0]));
    convert_im = 34'($signed(copy_data[63:32]));
    if (copy_target_3[6]) begin
      convert_re = convert_re + {2'b00, loading_copy};
      convert_im = '0;
    end
  end

  dpde_solver_itof u_itof_re (
    .clk        (gated_clk),
    .in_value   (convert_re),
    .out_result (float_re)
  );

  dpde_solver_itof u_itof_im (
    .clk        (gated_clk),
    .in_value   (convert_im),
    .out_result (float_im)
  );

  // coefficient output
  logic [15:0] coef_re;
  logic [15:0] coef_im;

  dpde_solver_q12 u_q12_re (
    .clk      (gated_clk),
    .in_value (sol_rdata[31:0]),
    .out_coef (coef_re)
  );

  dpde_solver_q12 u_q12_im (
    .clk      (gated_clk),
    .in_value (sol_rdata[63:32]),
    .out_coef (coef_im)
  );

  // sequencer
  logic [2:0] send_step;
  logic [3:0] send_index;
  logic       send_read;
  logic       copy_done;

  assign send_read = phase == SEND && send_step == 3'd0 && !zero_words;
  assign copy_done = phase == COPY && !copy_reading && copy_valid == '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      copy_reading <= 1'b0;
      coef_valid <= 1'b0;
      singular <= '0;
    end else if (start) begin
      phase <= COPY;
      pa <= '0;
      copy_reading <= 1'b1;
      copy_entry <= '0;
      copy_word <= '0;
      coef_valid <= 1'b0;
      singular <= '0;
    end else begin
      if (copy_reading) begin
        copy_entry <= copy_entry + 6'd1;
        if (copy_entry[1:0] == 2'd3) copy_word <= copy_word + 7'd1;
        if (copy_entry == 6'(ENTRIES - 1)) copy_reading <= 1'b0;
      end

      if (copy_done) begin
        phase <= DIAG_INIT;
        step <= '0;
        loop_j <= '0;
        zero_words <= 1'b0;
      end

      if (issue && op.kind == OP_CHECK && pivot_bad) begin
        singular[pa] <= 1'b1;
        zero_words <= 1'b1;
        phase <= SEND;
        send_step <= '0;
        send_index <= '0;
      end else if (issue && !op_last) begin
        step <= step + 4'd1;
      end else if (issue) begin
        step <= '0;
        case (phase)
          DIAG_INIT: begin
            loop_k <= '0;
            phase <= (loop_j == 4'd0) ? PIVOT : DIAG_STEP;
          end
          DIAG_STEP: begin
            loop_k <= loop_k + 4'd1;
            if (loop_k + 4'd1 == loop_j) phase <= PIVOT;
          end
          PIVOT: begin
            loop_i <= loop_j + 4'd1;
            if (loop_j == 4'd8) begin
              loop_i <= '0;
              phase <= FORWARD_INIT;
            end else begin
              phase <= ROW_INIT;
            end
          end
          ROW_INIT: begin
            loop_k <= '0;
            phase <= (loop_j == 4'd0) ? ROW_SCALE : ROW_STEP;
          end
          ROW_STEP: begin
            loop_k <= loop_k + 4'd1;
            if (loop_k + 4'd1 == loop_j) phase <= ROW_SCALE;
          end
          ROW_SCALE: begin
            if (loop_i == 4'd8) begin
              loop_j <= loop_j + 4'd1;
              phase <= DIAG_INIT;
            end else begin
              loop_i <= loop_i + 4'd1;
              phase <= ROW_INIT;
            end
          end
          FORWARD_INIT: begin
            loop_k <= '0;
            phase <= (loop_i == 4'd0) ? FORWARD_STORE : FORWARD_STEP;
          end
          FORWARD_STEP: begin
            loop_k <= loop_k + 4'd1;
            if (loop_k + 4'd1 == loop_i) phase <= FORWARD_STORE;
          end
          FORWARD_STORE: begin
            if (loop_i == 4'd8) begin
              phase <= BACK_INIT;
            end else begin
              loop_i <= loop_i + 4'd1;
              phase <= FORWARD_INIT;
            end
          end
          BACK_INIT: begin
            loop_k <= loop_i + 4'd1;
            phase <= (loop_i == 4'd8) ? BACK_STORE : BACK_STEP;
          end
          BACK_STEP: begin
            loop_k <= loop_k + 4'd1;
            if (loop_k == 4'd8) phase <= BACK_STORE;
          end
          BACK_STORE: begin
            if (loop_i == 4'd0) begin
              phase <= SEND;
              send_step <= '0;
              send_index <= '0;
            end else begin
              loop_i <= loop_i - 4'd1;
              phase <= BACK_INIT;
            end
          end
          default: phase <= phase;
        endcase
      end

      // One word is in flight at a time: read it, convert it in two stages
      // and hold it on the link until it is taken.
      if (phase == SEND) begin
        if (send_step != 3'd5) send_step <= send_step + 3'd1;
        if (send_step == 3'd4) coef_valid <= 1'b1;
        if (coef_valid && coef_ready) begin
          coef_valid <= 1'b0;
          send_step <= '0;
          send_index <= send_index + 4'd1;
          if (send_index == 4'd8) begin
            if (pa == 3'd7) begin
              phase <= IDLE;
            end else begin
              pa <= pa + 3'd1;
              phase <= COPY;
              copy_reading <= 1'b1;
              copy_entry <= '0;
              copy_word <= copy_word + 7'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == SEND && send_step == 3'd4) begin
      coef_first <= pa == 3'd0 && send_index == 4'd0;
      coef_last <= pa == 3'd7 && send_index == 4'd8;
      coef_data <= zero_words ? '0 : {coef_im, coef_re};
    end
  end

  // macro requests
  logic [5:0] op_address;

  assign op_address = op.rhs ? RHS_BASE + {2'b00, op.column} : upper_address(op.row, op.column);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sol_re <= 1'b0;
      sol_we <= 1'b0;
    end else begin
      sol_re <= (issue && op.kind == OP_LOAD) || send_read;
      sol_we <= (issue && op.kind == OP_STORE) || copy_valid[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    sol_raddr <= (phase == SEND) ? RHS_BASE + {2'b00, send_index} : op_address;
    sol_waddr <= (phase == COPY) ? copy_target_5 : op_address;
    sol_wdata <= (phase == COPY) ? {float_im, float_re} : {operand_b, operand_a};
  end

endmodule
