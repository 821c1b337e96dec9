// ============================================================================
// svt_reset_sync.sv  Reset pin synchronizer, five plain stages
// ============================================================================

module svt_reset_sync #(
  parameter int STAGES = 5
) (
  input  logic              clk,
  input  logic              pin_n,
  output logic [STAGES-1:0] stage_n
);

  // The pin is sampled as data, so these flops carry no reset of their own
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], pin_n};
  end

endmodule
