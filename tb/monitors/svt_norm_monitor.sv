// ============================================================================
// svt_norm_monitor.sv  Power normalizer input range where it is used
// ============================================================================

module svt_norm_monitor #(
  parameter int WIDTH   = 29,
  parameter int MINIMUM = 2**14
) (
  input logic             clk,
  input logic             rst_n,
  input logic             used,
  input logic [WIDTH-1:0] value
);

  longint           uses;
  logic [WIDTH-1:0] smallest;

  initial begin
    uses     = 0;
    smallest = '1;
  end

  // The token that stores power_shift also marks the cycle whose result
  // enters power_norm, so it covers both outputs of the normalizer.
  always @(posedge clk) begin
    if (rst_n && used === 1'b1) begin
      uses++;
      if (value < smallest)
        smallest = value;
      if (!(value >= WIDTH'(MINIMUM)))
        $error("norm monitor: %m input %0d is below %0d", value, MINIMUM);
    end
  end

  final
    $display("MONITOR norm %m uses %0d smallest %0d", uses, smallest);

endmodule
