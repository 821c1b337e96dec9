// ============================================================================
// queue_order.sv  Tone queue keeps arrival order under the credit rule
// ============================================================================

module queue_order
  import svt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ti_valid,
  input  logic [TI_WIDTH-1:0]  ti_data,
  input  logic [CAL_WIDTH-1:0] ti_cal,
  input  logic                 pop
);

  // ---------------------------------------------------------------- queue

  logic                ti_credit;
  logic                head_valid;
  logic [TI_WIDTH-1:0] head_data;

  part_tone_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .ti_valid   (ti_valid),
    .ti_data    (ti_data),
    .ti_cal     (ti_cal),
    .ti_credit  (ti_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .cal_hold   ()
  );

  // ---------------------------------------------------------------- reset

  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  always_comb
    if (!past_valid)
      assume (!rst_n);

  // ---------------------------------------------------------------- credit rule

  // Tones received less credits given back, as the partition sees it. The
  // distributor counts a tone when it sends it and a credit when it comes
  // back, both later than here, so it never lets this reach 8.
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + 4'(ti_valid) - 4'(ti_credit);
  end

  always_comb begin
    if (ti_valid)
      assume (outstanding < 4'd8);
    if (pop)
      assume (head_valid);
  end

  // ---------------------------------------------------------------- arrival order

  // Group fields of every tone in flight, kept in arrival order
  logic [7:0][6:0] fields;
  logic [2:0]      write_index;
  logic [2:0]      read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
    end else begin
      if (ti_valid)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk)
    if (ti_valid)
      fields[write_index] <= ti_data[158:152];

  always_comb
    if (past_valid && pop)
      assert (head_data[158:152] == fields[read_index]);

endmodule
