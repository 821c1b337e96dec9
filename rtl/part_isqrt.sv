// ============================================================================
// part_isqrt.sv  Pipelined restoring integer square root
// ============================================================================

module part_isqrt #(
  parameter int ROOT_BITS      = 12,
  parameter int BITS_PER_STAGE = 3
) (
  input  logic                     clk,
  input  logic [2*ROOT_BITS-1:0]   radicand,
  output logic [ROOT_BITS-1:0]     root
);

  localparam int STAGES          = (ROOT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int REMAINDER_WIDTH = ROOT_BITS + 2;
  localparam int LEAD_STEPS      = (STAGES > BITS_PER_STAGE) ? BITS_PER_STAGE - 1 : 0;

  // The early steps work on short remainders, so the first stage takes
  // LEAD_STEPS more and each of the last LEAD_STEPS stages one fewer. That
  // evens out the carry chains without changing the stage count.
  function automatic int first_step(input int s);
    if (s == 0)
      return 0;
    else if (s <= STAGES - LEAD_STEPS)
      return s * BITS_PER_STAGE + LEAD_STEPS;
    else
      return s * BITS_PER_STAGE + LEAD_STEPS - (s - (STAGES - LEAD_STEPS));
  endfunction

  logic [2*ROOT_BITS-1:0]     stage_radicand  [STAGES+1];
  logic [REMAINDER_WIDTH-1:0] stage_remainder [STAGES+1];
  logic [ROOT_BITS-1:0]       stage_root      [STAGES+1];

  assign stage_radicand[0]  = radicand;
  assign stage_remainder[0] = '0;
  assign stage_root[0]      = '0;

  // ---------------------------------------------------------------- stages

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = first_step(s);
    localparam int LAST  = (first_step(s + 1) < ROOT_BITS) ? first_step(s + 1) : ROOT_BITS;

    logic [2*ROOT_BITS-1:0]     next_radicand;
    logic [REMAINDER_WIDTH-1:0] next_remainder;
    logic [ROOT_BITS-1:0]       next_root;
    logic [REMAINDER_WIDTH+1:0] shifted;
    logic [REMAINDER_WIDTH+1:0] trial;

    // Each step brings down two radicand bits and tries 4 root + 1
    always_comb begin
      next_radicand  = stage_radicand[s];
      next_remainder = stage_remainder[s];
      next_root      = stage_root[s];
      shifted        = '0;
      trial          = '0;
      for (int t = FIRST; t < LAST; t++) begin
        shifted       = {next_remainder, next_radicand[2*ROOT_BITS-1 -: 2]};
        trial         = shifted - {2'b00, next_root, 2'b01};
        next_radicand = {next_radicand[2*ROOT_BITS-3:0], 2'b00};
        if (!trial[REMAINDER_WIDTH+1]) begin
          next_remainder = trial[REMAINDER_WIDTH-1:0];
          next_root      = {next_root[ROOT_BITS-2:0], 1'b1};
        end else begin
          next_remainder = shifted[REMAINDER_WIDTH-1:0];
          next_root      = {next_root[ROOT_BITS-2:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_radicand[s+1]  <= next_radicand;
      stage_remainder[s+1] <= next_remainder;
      stage_root[s+1]      <= next_root;
    end
  end

  assign root = stage_root[STAGES];

endmodule
