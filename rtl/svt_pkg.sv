// ============================================================================
// svt_pkg.sv  Shared sizes of Hati-SVT
// ============================================================================

package svt_pkg;

  // ---------------------------------------------------------------- sizing

  // Complex multipliers per partition: 4 gives 4 cycles a tone, 6 gives 3
  localparam int NUM_CMUL        = 4;

  // ---------------------------------------------------------------- array

  localparam int NUM_PARTITIONS  = 8;
  localparam int NUM_COLUMNS     = 4;
  localparam int NUM_STATIONS    = 8;
  localparam int NUM_LOCAL       = 32;
  localparam int NUM_ANTENNAS    = 4;
  localparam int QUEUE_DEPTH     = 8;

  // ---------------------------------------------------------------- words

  localparam int DEC_WIDTH       = 168;
  localparam int PRE_WIDTH       = 112;
  localparam int TI_WIDTH        = 159;
  localparam int CAL_WIDTH       = 96;
  localparam int VO_WIDTH        = 109;

  // ---------------------------------------------------------------- scan

  localparam int PART_CHAINS     = 20;
  localparam int TOP_CHAINS      = 18;
  localparam int SCAN_CHAINS     = NUM_PARTITIONS * PART_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------- partition datapath

  // Shared complex multiplier: 16-bit first operand, 12-bit second
  localparam int CMUL_A_WIDTH    = 16;
  localparam int CMUL_B_WIDTH    = 12;
  localparam int CMUL_P_WIDTH    = 29;

  localparam logic [1:0] CMUL_AB       = 2'd0;  // A * B
  localparam logic [1:0] CMUL_AB_CONJ  = 2'd1;  // A * conj(B)
  localparam logic [1:0] CMUL_CONJA_B  = 2'd2;  // conj(A) * B
  localparam logic [1:0] CMUL_CONJ_AB  = 2'd3;  // conj(A * B)

  localparam int TONE_CYCLES     = (16 + NUM_CMUL - 1) / NUM_CMUL;

  // Digit recurrences: quotient and root bits resolved per pipeline stage
  localparam int DIV_BITS_PER_STAGE  = 3;
  localparam int ROOT_BITS_PER_STAGE = 3;

  // Refresh stage that reads the gradient accumulators
  localparam int REFRESH_G_STAGE = 1 + (12 + DIV_BITS_PER_STAGE - 1) / DIV_BITS_PER_STAGE;

endpackage
