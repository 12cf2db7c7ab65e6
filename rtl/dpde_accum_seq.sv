// Accumulation schedule. A pass starts with one slot that only loads PA 0's
// coefficients, then steps through the 256 sample slots of each PA in turn.
// The reads of a sample issue in the first 16 cycles of its slot, and a chain
// of delayed slot strobes times the basis steps, so that two samples can be
// in flight when the slot is short. The Gram lanes count slots of their own
// from the first term load, TERM_AT + 1 cycles behind the reflection.
module dpde_accum_seq
  import dpde_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOT_CYCLES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 accum_start,
  input  logic                 accum_first,
  output logic                 accum_read_start,
  input  logic                 last_write,
  output logic                 busy,

  // capture reads
  output logic [7:0]           rd_ce,
  output logic [7:0]           rd_addr,
  output logic [7:0]           rd_ce_d1,
  output logic                 rd_valid_d2,
  output logic [3:0]           rd_index_d2,
  output logic                 mac_first,
  output logic [2:0]           pa,

  // coefficient refill
  output logic                 refill_start,
  output logic [2:0]           refill_pa,

  // basis steps
  output logic                 sample_load,
  output logic                 square_step,
  output logic                 m2_load,
  output logic                 scale2_step,
  output logic                 m4_step,
  output logic                 t1_load,
  output logic                 m4_load,
  output logic                 scale4_step,
  output logic                 t2_load,
  output logic                 b_load,
  output logic                 reflect_step,
  output logic                 t8_load,
  output logic                 term_load,
  output logic                 term_zero,

  // Gram lanes
  output logic                 gram_active,
  output logic [SLOT_BITS-1:0] gram_cycle,
  output logic [2:0]           gram_pa,
  output logic                 gram_no_read,
  output logic                 gram_last
);

  localparam int SLOTS = PAS * SAMPLES;
  localparam int READS = 16;

  // Basis step times, in cycles after the slot strobe. The term load must
  // follow t2_load and come before b_load and the next sample_load, which
  // leaves cycles 20 to 22. Each step uses a product three cycles after its
  // operands are loaded.
  localparam int SAMPLE_AT = 6;
  localparam int SQUARE_AT = 7;
  localparam int M2_AT = 10;
  localparam int SCALE2_AT = 11;
  localparam int M4_STEP_AT = 12;
  localparam int T1_AT = 14;
  localparam int M4_AT = 15;
  localparam int SCALE4_AT = 16;
  localparam int T2_AT = 19;
  localparam int TERM_AT = 21;
  localparam int B_AT = 22;
  localparam int REFLECT_AT = 23;
  localparam int T8_AT = 26;
  localparam int CHAIN = T8_AT + 1;

  // The start is registered first, because it fans out to every counter.
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= accum_start;
    end
  end

  // slot counters
  logic                 running;
  logic                 preload;
  logic                 first_capture;
  logic [SLOT_BITS-1:0] slot_cycle;
  logic [10:0]          sample;
  logic                 slot_end;

  assign slot_end = slot_cycle == SLOT_BITS'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      preload <= 1'b0;
      busy <= 1'b0;
      first_capture <= 1'b0;
      slot_cycle <= '0;
      sample <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        preload <= 1'b1;
        busy <= 1'b1;
        first_capture <= accum_first;
        slot_cycle <= '0;
        sample <= '0;
      end else if (running) begin
        if (slot_end) begin
          slot_cycle <= '0;
          preload <= 1'b0;
          if (!preload) begin
            sample <= sample + 11'd1;
            if (sample == 11'(SLOTS - 1)) running <= 1'b0;
          end
        end else begin
          slot_cycle <= slot_cycle + SLOT_BITS'(1);
        end
      end

      if (last_write) busy <= 1'b0;
    end
  end

  assign pa = sample[10:8];

  // read issue
  logic       reading;
  logic [3:0] index;
  logic [1:0] tap;
  logic [7:0] n;
  logic       in_range;
  logic       slot_go;

  assign reading = running && !preload && slot_cycle < SLOT_BITS'(READS);
  assign index = slot_cycle[3:0];
  assign tap = index[3:2];
  assign n = sample[7:0];
  assign in_range = n >= {6'd0, tap};
  assign slot_go = running && !preload && slot_cycle == '0;

  logic       rd_valid;
  logic       rd_valid_d1;
  logic [3:0] rd_index;
  logic [3:0] rd_index_d1;
  logic [5:1] first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce <= '0;
      rd_ce_d1 <= '0;
      rd_valid <= 1'b0;
      rd_valid_d1 <= 1'b0;
      rd_valid_d2 <= 1'b0;
      first_pipe <= '0;
      accum_read_start <= 1'b0;
    end else begin
      for (int q = 0; q < PAS; q++) begin
        rd_ce[q] <= reading && in_range && index[1:0] == 2'(q % 4);
      end
      rd_ce_d1 <= rd_ce;
      rd_valid <= reading && in_range;
      rd_valid_d1 <= rd_valid;
      rd_valid_d2 <= rd_valid_d1;
      first_pipe <= {first_pipe[4:1], reading && index == 4'd0};
      accum_read_start <= slot_go && sample == '0;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= n - {6'd0, tap};
    rd_index <= index;
    rd_index_d1 <= rd_index;
    rd_index_d2 <= rd_index_d1;
  end

  assign mac_first = first_pipe[5];

  // coefficient refill during the last sample of each PA
  assign refill_start = running && slot_cycle == '0 && (preload || (n == 8'd255 && pa != 3'd7));
  assign refill_pa = preload ? 3'd0 : pa + 3'd1;

  // basis step strobes
  logic [CHAIN-1:1] chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[CHAIN-2:1], slot_go};
    end
  end

  assign sample_load = chain[SAMPLE_AT];
  assign square_step = chain[SQUARE_AT];
  assign m2_load = chain[M2_AT];
  assign scale2_step = chain[SCALE2_AT];
  assign m4_step = chain[M4_STEP_AT];
  assign t1_load = chain[T1_AT];
  assign m4_load = chain[M4_AT];
  assign scale4_step = chain[SCALE4_AT];
  assign t2_load = chain[T2_AT];
  assign term_load = chain[TERM_AT];
  assign b_load = chain[B_AT];
  assign reflect_step = chain[REFLECT_AT];
  assign t8_load = chain[T8_AT];

  // Gram slots
  logic        gram_started;
  logic [10:0] gram_sample;
  logic [10:0] next_gram_sample;

  assign next_gram_sample = gram_started ? gram_sample + 11'd1 : '0;
  assign term_zero = next_gram_sample[7:0] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      gram_active <= 1'b0;
      gram_started <= 1'b0;
      gram_cycle <= '0;
      gram_sample <= '0;
    end else if (term_load) begin
      gram_active <= 1'b1;
      gram_started <= 1'b1;
      gram_cycle <= '0;
      gram_sample <= next_gram_sample;
    end else if (gram_active) begin
      if (gram_cycle == SLOT_BITS'(SLOT_CYCLES - 1)) begin
        gram_active <= 1'b0;
      end else begin
        gram_cycle <= gram_cycle + SLOT_BITS'(1);
      end
    end
  end

  assign gram_pa = gram_sample[10:8];
  assign gram_no_read = first_capture && gram_sample[7:0] == '0;
  assign gram_last = gram_sample == 11'(SLOTS - 1) && gram_cycle == SLOT_BITS'(SLOT_CYCLES - 1);

endmodule
