// ============================================================================
// cell_models.v  Behavioural clock gates for zero-delay simulation
// ============================================================================

// The kit's own model routes its inputs through specify-block delayed
// copies, which stay undriven once specify blocks are off, so the gate is
// modelled here from its function: a latch open while CLK is low.

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// The layout raises every branch gate of the top to the x4 drive, which
// has the same function.
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
