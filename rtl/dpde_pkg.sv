package dpde_pkg;

  // sizing
  parameter int GRAM_LANES = 3;
  localparam int SLOT_CYCLES = (54 + GRAM_LANES - 1) / GRAM_LANES;

  localparam int PAS = 8;
  localparam int SAMPLES = 256;
  localparam int TERMS = 9;
  localparam int ENTRIES = 54;
  localparam int GRAM_WORDS_PER_PA = 14;
  localparam int COEF_WORDS = PAS * TERMS;
  localparam int COUPLING_WORDS = 256;

  // Gram store entries in schedule order. The 35 entries that need neither
  // b[n] (term 6) nor b[n]|x[n]|^2 (term 8) come first, so that a short
  // slot can start on them while the reflection of sample n still runs.
  // Term index 9 stands for the observed output y[n] (a cross-correlation).
  localparam int ENTRY_ROW [ENTRIES] = '{
    0, 0, 0, 0, 0, 0, 0,
    1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2,
    3, 3, 3, 3,
    4, 4, 4,
    5, 5,
    7,
    0, 1, 2, 3, 4, 5, 7,
    0, 0,
    1, 1,
    2, 2,
    3, 3,
    4, 4,
    5, 5,
    6, 6, 6,
    7,
    8,
    6, 8
  };

  localparam int ENTRY_COL [ENTRIES] = '{
    0, 1, 2, 3, 4, 5, 7,
    1, 2, 3, 4, 5, 7,
    2, 3, 4, 5, 7,
    3, 4, 5, 7,
    4, 5, 7,
    5, 7,
    7,
    9, 9, 9, 9, 9, 9, 9,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 7, 8,
    8,
    8,
    9, 9
  };

  // Gram store map: entry e of PA p is word 14p + e/4 of macro e mod 4
  function automatic logic [1:0] gram_macro(input int entry);
    return 2'(entry % 4);
  endfunction

  function automatic logic [6:0] gram_word(input int pa, input int entry);
    return 7'(GRAM_WORDS_PER_PA * pa + entry / 4);
  endfunction

  // BIST broadcast from the controller to every macro wrapper
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       read;
    logic       write;
    logic [7:0] addr;
    logic       data;
    logic       checkerboard;
    logic       inject;
    logic [3:0] inject_macro;
    logic [7:0] inject_addr;
  } bist_bus_t;

  localparam int MACROS = 14;
  localparam int MACRO_COUPLING = 8;
  localparam int MACRO_GRAM = 9;
  localparam int MACRO_SOLVER = 13;

  // register port requests that cross to the core
  typedef enum logic [1:0] {
    HOST_START = 2'd0,
    HOST_COUPLING_READ = 2'd1,
    HOST_COUPLING_WRITE = 2'd2
  } host_kind_t;

  // core status, copied to reg_clk on request
  typedef struct packed {
    logic        busy;
    logic        bist_busy;
    logic        coupling_stale;
    logic [7:0]  singular;
    logic        done_toggle;
    logic [19:0] load_cycles;
    logic [19:0] accum_cycles;
    logic [19:0] solve_cycles;
  } status_t;

endpackage
