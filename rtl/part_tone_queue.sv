// ============================================================================
// part_tone_queue.sv  Eight-entry tone queue with credit return
// ============================================================================

module part_tone_queue
  import svt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ti_valid,
  input  logic [TI_WIDTH-1:0]  ti_data,
  input  logic [CAL_WIDTH-1:0] ti_cal,
  output logic                 ti_credit,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [TI_WIDTH-1:0]  head_data,
  output logic [CAL_WIDTH-1:0] cal_hold
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [TI_WIDTH-1:0]      entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_after;
  logic [POINTER_WIDTH:0]   count;

  // ---------------------------------------------------------------- storage

  always_ff @(posedge clk) begin
    if (ti_valid)
      entry[write_pointer] <= ti_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (ti_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_WIDTH+1)'(ti_valid) - (POINTER_WIDTH+1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign read_after = read_pointer + 1'b1;

  // ---------------------------------------------------------------- head register

  // The head is held in its own register, so the group logic starts from
  // flip-flops and not from the read multiplexer. Both candidates are read
  // ahead of the pop. When the next head is not yet in the queue it can only
  // come from the port, and ti_valid is left out of the selection because a
  // head taken without it is never valid.
  logic [TI_WIDTH-1:0] head_stay;
  logic [TI_WIDTH-1:0] head_advance;

  always_comb begin
    head_stay    = (count == '0) ? ti_data : entry[read_pointer];
    head_advance = (count == (POINTER_WIDTH+1)'(1)) ? ti_data : entry[read_after];
  end

  always_ff @(posedge clk) begin
    head_data <= pop ? head_advance : head_stay;
  end

  // ---------------------------------------------------------------- credit

  always_ff @(posedge clk) begin
    if (!rst_n)
      ti_credit <= 1'b0;
    else
      ti_credit <= pop;
  end

  // ---------------------------------------------------------------- calibration

  // The set comes with the last tone of a group and waits here until that
  // tone leaves the queue
  always_ff @(posedge clk) begin
    if (ti_valid && ti_data[157])
      cal_hold <= ti_cal;
  end

  // The distributor spends a credit for every tone, so the queue never fills
  // beyond its depth
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) ti_valid |-> (count < (POINTER_WIDTH+1)'(QUEUE_DEPTH)) || pop;
  endproperty
  assert property (no_overflow);

endmodule
