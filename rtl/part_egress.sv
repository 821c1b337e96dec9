// ============================================================================
// part_egress.sv  Two-entry vector output buffer
// ============================================================================

module part_egress
  import svt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [VO_WIDTH-1:0] push_data,
  output logic                empty,

  output logic                vo_valid,
  output logic [VO_WIDTH-1:0] vo_data,
  input  logic                vo_ready
);

  logic                second_valid;
  logic [VO_WIDTH-1:0] second_data;
  logic                take;

  assign take  = vo_valid && vo_ready;
  assign empty = !vo_valid && !second_valid;

  // ---------------------------------------------------------------- head

  always_ff @(posedge clk) begin
    if (!rst_n)
      vo_valid <= 1'b0;
    else if (!vo_valid || take)
      vo_valid <= second_valid || push;
  end

  always_ff @(posedge clk) begin
    if (!vo_valid || take)
      vo_data <= second_valid ? second_data : push_data;
  end

  // ---------------------------------------------------------------- second entry

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else if (push && vo_valid && !take)
      second_valid <= 1'b1;
    else if (push && second_valid)
      second_valid <= 1'b1;
    else if (take)
      second_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push && (vo_valid && !take || second_valid))
      second_data <= push_data;
  end

  property no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> !(vo_valid && second_valid && !take);
  endproperty
  assert property (no_overflow);

endmodule
