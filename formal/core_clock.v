// ============================================================================
// core_clock.v  Core clock toggling on every solver step
// ============================================================================

// Read with read_verilog -formal, because the SystemVerilog frontend has no
// global clock. One core cycle is two solver steps.
module core_clock (
  output reg clk
);

  always @($global_clock)
    clk <= !clk;

endmodule
