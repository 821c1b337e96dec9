// ============================================================================
// svt_clock_reset.sv  AXI clock divider, reset synchronizers, gate enables
// ============================================================================

module svt_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       scan_mode,

  output logic       axi_clk,
  output logic       axi_clk_out,

  output logic       part_rst_n,
  output logic       core_rst_n,
  output logic       axi_reset_n,
  output logic       axi_falling,

  input  logic [7:0] part_activity,
  input  logic [3:0] strip_activity,
  input  logic       ingress_activity,
  input  logic       egress_activity,
  input  logic       count_activity,

  output logic [7:0] part_enable,
  output logic [3:0] strip_enable,
  output logic       ingress_enable,
  output logic       egress_enable,
  output logic       count_enable
);

  // ---------------------------------------------------------------- synchronizers

  logic [4:0] core_stage_n;
  logic [4:0] axi_stage_n;

  svt_reset_sync #(.STAGES(5)) u_core_sync (
    .clk     (clk),
    .pin_n   (rst_n),
    .stage_n (core_stage_n)
  );

  svt_reset_sync #(.STAGES(5)) u_axi_sync (
    .clk     (clk),
    .pin_n   (axi_rst_n),
    .stage_n (axi_stage_n)
  );

  // ---------------------------------------------------------------- divider

  // Held low only while both synchronizer outputs are asserted. Each domain
  // leaves reset two stages later, so the divider restarts two cycles ahead.
  logic divider;
  logic divider_hold;

  assign divider_hold = ~core_stage_n[4] & ~axi_stage_n[4];

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  svt_clock_mux u_clock_mux (
    .func_clk    (divider),
    .test_clk    (clk),
    .select_test (scan_mode),
    .clk_out     (axi_clk)
  );

  assign axi_clk_out = axi_clk;
  assign axi_falling = divider;

  // ---------------------------------------------------------------- AXI reset

  logic [1:0] axi_pipe_n;

  always_ff @(posedge clk) begin
    if (!axi_stage_n[4]) begin
      axi_pipe_n <= 2'b00;
    end else begin
      axi_pipe_n <= {axi_pipe_n[0], 1'b1};
    end
  end

  // The delayed reset is taken on the clk edges where axi_clk falls, or
  // while the divider is held, and never on a rising axi_clk edge. A flop
  // behind the divider would race the core flops in zero-delay simulation.
  always_ff @(posedge clk) begin
    if (divider || divider_hold) begin
      if (!axi_pipe_n[1]) begin
        axi_reset_n <= 1'b0;
      end else begin
        axi_reset_n <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- core reset

  // Two matched stages, one copy for the partitions and one for the top units
  logic [1:0] part_pipe_n;
  logic [1:0] core_pipe_n;

  always_ff @(posedge clk) begin
    if (!core_stage_n[4]) begin
      part_pipe_n <= 2'b00;
    end else begin
      part_pipe_n <= {part_pipe_n[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_stage_n[4]) begin
      core_pipe_n <= 2'b00;
    end else begin
      core_pipe_n <= {core_pipe_n[0], 1'b1};
    end
  end

  assign part_rst_n = part_pipe_n[1];
  assign core_rst_n = core_pipe_n[1];

  // ---------------------------------------------------------------- gate enables

  // Each enable is registered on the free-running clock, so a gate opens
  // for edge k+1 on activity seen in cycle k-1. The activity inputs therefore
  // predict one cycle ahead. The first pipe stage keeps every gate open for
  // the last edge at which the branch still samples its reset.
  logic part_in_reset;
  logic core_in_reset;

  assign part_in_reset = ~part_pipe_n[0] | ~part_pipe_n[1];
  assign core_in_reset = ~core_pipe_n[0] | ~core_pipe_n[1];

  always_ff @(posedge clk) begin
    if (part_in_reset) begin
      part_enable <= '1;
    end else begin
      part_enable <= part_activity;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      strip_enable   <= '1;
      ingress_enable <= 1'b1;
      egress_enable  <= 1'b1;
      count_enable   <= 1'b1;
    end else begin
      strip_enable   <= strip_activity;
      ingress_enable <= ingress_activity;
      egress_enable  <= egress_activity;
      count_enable   <= count_activity;
    end
  end

endmodule
