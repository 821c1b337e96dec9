// ============================================================================
// svt_event_counter.sv  Wrapping 32-bit counter of event pulses
// ============================================================================

module svt_event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  logic [31:0] increment;

  always_comb begin
    increment = 32'd0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + 32'(events[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (|events) begin
      count <= count + increment;
    end
  end

endmodule
