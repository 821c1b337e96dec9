// ============================================================================
// part_divider.sv  Pipelined restoring division by a normalized divisor
// ============================================================================

module part_divider #(
  parameter int QUOTIENT_BITS  = 12,
  parameter int DIVISOR_WIDTH  = 12,
  parameter int BITS_PER_STAGE = 3,
  parameter bit FILL           = 1'b0
) (
  input  logic                     clk,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  input  logic [DIVISOR_WIDTH-1:0] remainder,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int STAGES = (QUOTIENT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  logic [DIVISOR_WIDTH-1:0] stage_divisor   [STAGES+1];
  logic [DIVISOR_WIDTH-1:0] stage_remainder [STAGES+1];
  logic [QUOTIENT_BITS-1:0] stage_quotient  [STAGES+1];

  assign stage_divisor[0]   = divisor;
  assign stage_remainder[0] = remainder;
  assign stage_quotient[0]  = '0;

  // ---------------------------------------------------------------- stages

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = s * BITS_PER_STAGE;
    localparam int LAST  = (FIRST + BITS_PER_STAGE < QUOTIENT_BITS) ? FIRST + BITS_PER_STAGE
                                                                     : QUOTIENT_BITS;

    logic [DIVISOR_WIDTH-1:0] next_remainder;
    logic [QUOTIENT_BITS-1:0] next_quotient;
    logic [DIVISOR_WIDTH+1:0] trial;

    // Each step shifts in a numerator bit and keeps the difference when it
    // is not negative
    always_comb begin
      next_remainder = stage_remainder[s];
      next_quotient  = stage_quotient[s];
      trial          = '0;
      for (int t = FIRST; t < LAST; t++) begin
        trial         = {1'b0, next_remainder, FILL} - {2'b00, stage_divisor[s]};
        next_quotient = {next_quotient[QUOTIENT_BITS-2:0], ~trial[DIVISOR_WIDTH+1]};
        if (!trial[DIVISOR_WIDTH+1])
          next_remainder = trial[DIVISOR_WIDTH-1:0];
        else
          next_remainder = {next_remainder[DIVISOR_WIDTH-2:0], FILL};
      end
    end

    always_ff @(posedge clk) begin
      stage_divisor[s+1]   <= stage_divisor[s];
      stage_remainder[s+1] <= next_remainder;
      stage_quotient[s+1]  <= next_quotient;
    end
  end

  assign quotient = stage_quotient[STAGES];

endmodule
