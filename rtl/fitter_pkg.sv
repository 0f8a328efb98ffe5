// ---------------------------------------------------------------
// fitter_pkg.sv : shared constants and configuration type
// ---------------------------------------------------------------

package fitter_pkg;

  // schedule
  localparam int SLOT_CYCLES    = 700;
  localparam int GEN_OFFSET     = 170;
  localparam int PAR_DEADLINE   = 160;
  localparam int SUM_DEADLINE   = 545;
  localparam int LATENCY_CYCLES = 18500;
  localparam int START_WINDOW   = 1400;
  localparam int RELEASE_GAP    = 256;
  localparam int SOLVE_DEADLINE = 300;
  localparam int TRIALS         = 12;

  // data sizes
  localparam int BINS      = 256;
  localparam int SUM_WORDS = 21;
  localparam int PAR_WORDS = 5;

  // configuration registers, as held in the core domain
  typedef struct packed {
    logic [21:0] seed_a1;
    logic [15:0] seed_d1;
    logic [21:0] seed_a2;
    logic [15:0] seed_d2;
    logic [19:0] seed_b;
    logic [21:0] a_max;
    logic [19:0] b_max;
    logic [15:0] d_min;
    logic [15:0] d_max;
    logic [6:0]  l_init;
    logic [6:0]  l_min;
    logic [6:0]  l_max;
    logic [3:0]  l_up;
    logic [3:0]  l_down;
    logic [31:0] damp_floor;
  } fit_config_t;

endpackage
