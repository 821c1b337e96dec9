// ============================================================================
// part_normalize.sv  Block shift of signed values to a common exponent
// ============================================================================

module part_normalize #(
  parameter int COUNT       = 8,
  parameter int WIDTH       = 29,
  parameter int OUT_WIDTH   = 16,
  parameter int SHIFT_WIDTH = $clog2(WIDTH)
) (
  input  logic [COUNT-1:0][WIDTH-1:0]     value,
  output logic [SHIFT_WIDTH-1:0]          shift,
  output logic [COUNT-1:0][OUT_WIDTH-1:0] result
);

  // ---------------------------------------------------------------- sign changes

  // A bit below the sign that differs from its upper neighbour ends the run of
  // sign copies, so the smallest run over all values is the leading-zero
  // count of the merged differences.
  logic [WIDTH-2:0] change;

  always_comb begin
    change = '0;
    for (int i = 0; i < COUNT; i++)
      change = change | (value[i][WIDTH-2:0] ^ value[i][WIDTH-1:1]);
  end

  // ---------------------------------------------------------------- leading zeros

  always_comb begin
    shift = SHIFT_WIDTH'(WIDTH - 1);
    for (int b = 0; b < WIDTH - 1; b++)
      if (change[b])
        shift = SHIFT_WIDTH'(WIDTH - 2 - b);
  end

  // ---------------------------------------------------------------- shift

  for (genvar i = 0; i < COUNT; i++) begin : g_value
    logic [WIDTH-1:0] shifted;
    assign shifted   = value[i] << shift;
    assign result[i] = shifted[WIDTH-1 -: OUT_WIDTH];
  end

endmodule
