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

  localparam int PART_CHAINS     = 18;
  localparam int TOP_CHAINS      = 12;
  localparam int SCAN_CHAINS     = NUM_PARTITIONS * PART_CHAINS + TOP_CHAINS;

endpackage
