// ============================================================================
// part_group_bound.sv  Tone count of the open group and its 16-tone bound
// ============================================================================

// A tone that would be the 17th of the open group restarts it as the
// restart flag does, so the accumulators never take more than 16 tones.
// Release 1.1 added this unit to the routed partition of release 1.0 by an
// ECO, which takes its cells from a synthesis of the module alone.

module part_group_bound (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pop,
  input  logic       cfg_enable,
  input  logic       group_open,
  input  logic       head_restart,
  input  logic       head_last,
  input  logic [4:0] head_group,
  input  logic [4:0] local_group,

  output logic       restart
);

  localparam logic [3:0] FULL_LESS_TWO = 4'd14;

  logic [3:0] tones;      // tones in the open group, less one
  logic       full;       // the open group holds 16 tones
  logic       new_group;

  // full is a register of its own, because restart feeds the admission
  // logic of every tone and has no time for the compare.
  assign restart   = head_restart || full;
  assign new_group = !group_open || restart || (head_group != local_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tones <= 4'd0;
      full  <= 1'b0;
    end else if (pop && cfg_enable) begin
      tones <= new_group ? 4'd0 : tones + 4'd1;
      full  <= !new_group && !head_last && (tones == FULL_LESS_TWO);
    end else if (!cfg_enable) begin
      full  <= 1'b0;
    end
  end

endmodule
