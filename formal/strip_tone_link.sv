// ============================================================================
// strip_tone_link.sv  Distributor to partition tone link through the strip
// ============================================================================

module strip_tone_link
  import svt_pkg::*;
(
  input  logic                 rst_n,
  input  logic                 axi_rst_n,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  input  logic                 s_axi_rready,
  input  logic                 dec_valid,
  input  logic [DEC_WIDTH-1:0] dec_data,
  input  logic                 pre_ready
);

  // ---------------------------------------------------------------- top level

  logic clk;

  core_clock u_clock (
    .clk (clk)
  );

  hati_svt u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .dec_valid     (dec_valid),
    .dec_ready     (),
    .dec_data      (dec_data),
    .pre_valid     (),
    .pre_ready     (pre_ready),
    .pre_data      (),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------- internal signals

  // Tied by connect after flattening, as the top is read apart with its own
  // assertions ignored
  wire                       core_rst_n;
  wire [7:0]                 tone_valid;
  wire [TI_WIDTH-1:0]        tone_data;
  wire [CAL_WIDTH-1:0]       tone_cal;
  wire [7:0]                 ti_valid;
  wire [3:0][TI_WIDTH-1:0]   ti_data;
  wire [3:0][CAL_WIDTH-1:0]  ti_cal;
  wire [3:0]                 strip_clk;
  wire                       ingress_clk;
  wire [4:0]                 core_stage_n;
  wire [1:0]                 core_pipe_n;
  wire [3:0]                 strip_enable;
  wire                       ingress_enable;

  // ---------------------------------------------------------------- reset

  // The pin is held low for the first eight core edges, long enough for the
  // synchronizer to clear the reset pipe. It is free afterwards, so a later
  // reset is covered as well.
  logic [3:0] reset_edges = 4'd0;
  logic       started;

  assign started = reset_edges == 4'd8;

  always_ff @(posedge clk)
    if (!started)
      reset_edges <= reset_edges + 4'd1;

  always_comb
    if (!started)
      assume (!rst_n);

  // The counter is free in an induction trace, so the window is tied to the
  // reset pipe as it fills
  always_comb begin
    if (!started) begin
      if (reset_edges >= 4'd5)
        assert (core_stage_n == 5'd0);
      if (reset_edges >= 4'd6)
        assert (core_pipe_n == 2'd0);
      if (reset_edges >= 4'd7)
        assert (&strip_enable && ingress_enable);
    end
  end

  // ---------------------------------------------------------------- last core edge

  // Values sampled at the last core edge, next to the reset that the branch
  // registers saw there
  logic                 live;
  logic [7:0]           sent_valid;
  logic [TI_WIDTH-1:0]  sent_data;
  logic [CAL_WIDTH-1:0] sent_cal;

  always_ff @(posedge clk) begin
    live       <= core_rst_n;
    sent_valid <= tone_valid;
    sent_data  <= tone_data;
    sent_cal   <= tone_cal;
  end

  // ---------------------------------------------------------------- branch edges

  // Each gated branch toggles a register of its own. A core register copies
  // it at every core edge, so the two differ exactly when the branch clock
  // rose at the last core edge.
  logic [3:0] strip_toggle;
  logic [3:0] strip_before;
  logic [3:0] strip_ticked;
  logic       ingress_toggle;
  logic       ingress_before;
  logic       ingress_ticked;

  for (genvar c = 0; c < 4; c++) begin : g_strip_edge
    always_ff @(posedge strip_clk[c])
      strip_toggle[c] <= !strip_toggle[c];
  end

  always_ff @(posedge ingress_clk)
    ingress_toggle <= !ingress_toggle;

  always_ff @(posedge clk) begin
    strip_before   <= strip_toggle;
    ingress_before <= ingress_toggle;
  end

  assign strip_ticked   = strip_toggle ^ strip_before;
  assign ingress_ticked = ingress_toggle ^ ingress_before;

  // ---------------------------------------------------------------- properties

  // Partition p sits in column p % 4, north row below 4
  always_comb begin
    if (started && live) begin
      for (int p = 0; p < 8; p++) begin
        if (sent_valid[p])
          assert (strip_ticked[p % 4]);

        assert (ti_valid[p] == sent_valid[p]);

        if (sent_valid[p]) begin
          assert (ti_data[p % 4] == sent_data);
          if (sent_data[157])
            assert (ti_cal[p % 4] == sent_cal);
        end
      end

      // The distributor clock must also rise at an edge that samples a
      // tone, or the tone stays on the bus for a second edge
      if (|sent_valid)
        assert (ingress_ticked);
    end
  end

  // ---------------------------------------------------------------- covers

  // A tone reaches every partition, also just after an edge at which its
  // strip gate was held closed, and a last tone brings its coefficients
  logic [3:0] strip_ticked_before;

  always_ff @(posedge clk)
    strip_ticked_before <= strip_ticked;

  always_comb begin
    if (started && live) begin
      for (int p = 0; p < 8; p++) begin
        cover (ti_valid[p]);
        cover (ti_valid[p] && !strip_ticked_before[p % 4]);
      end
      cover (ti_valid[5] && ti_data[1][157] && ti_cal[1] != '0);
    end
  end

endmodule
