// ============================================================================
// ingress_group_length.sv  Group length bound at the distributor outputs
// ============================================================================

module ingress_group_length
  import svt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dec_valid,
  input  logic [DEC_WIDTH-1:0] dec_data,
  input  logic                 cfg_enable,
  input  logic [CAL_WIDTH-1:0] cal_coeffs,
  input  logic [7:0]           credit_return
);

  // ---------------------------------------------------------------- distributor

  // The branch clock is tied to the core clock. Only dec_ready sits on the
  // core clock, and the bound holds for any sequence of port loads.
  logic [7:0]            tone_valid;
  logic [TI_WIDTH-1:0]   tone_data;

  svt_ingress u_ingress (
    .clk             (clk),
    .branch_clk      (clk),
    .rst_n           (rst_n),
    .dec_valid       (dec_valid),
    .dec_ready       (),
    .dec_data        (dec_data),
    .cfg_enable      (cfg_enable),
    .cal_segment     (),
    .cal_coeffs      (cal_coeffs),
    .credit_return   (credit_return),
    .tone_valid_next (),
    .tone_valid      (tone_valid),
    .tone_data       (tone_data),
    .tone_cal        (),
    .tone_sent       (),
    .tone_dropped    (),
    .activity        (),
    .busy            ()
  );

  // ---------------------------------------------------------------- reset

  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  always_comb
    if (!past_valid)
      assume (!rst_n);

  // ---------------------------------------------------------------- tone fields

  logic       tone_restart;
  logic       tone_last;
  logic [4:0] tone_group;

  assign tone_restart = tone_data[158];
  assign tone_last    = tone_data[157];
  assign tone_group   = tone_data[156:152];

  // ---------------------------------------------------------------- group count

  // A tone starts a group when the partition has no open group (after reset
  // or a last tone), when it carries restart, or when its local group differs
  // from that of the partition's previous tone.
  logic [7:0]      open;
  logic [7:0][4:0] group;
  logic [7:0][4:0] count;
  logic [7:0]      group_start;
  logic [7:0][4:0] count_now;
  logic [7:0]      view_open;
  logic [7:0][4:0] view_group;
  logic [7:0][4:0] view_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      group_start[p] = !open[p] || tone_restart || (tone_group != group[p]);
      count_now[p]   = group_start[p] ? 5'd1 : count[p] + 5'd1;
      view_open[p]   = tone_valid[p] ? !tone_last : open[p];
      view_group[p]  = tone_valid[p] ? tone_group : group[p];
      view_count[p]  = tone_valid[p] ? count_now[p] : count[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        open[p]  <= 1'b0;
        group[p] <= 5'd0;
        count[p] <= 5'd0;
      end else if (tone_valid[p]) begin
        open[p]  <= !tone_last;
        group[p] <= tone_group;
        count[p] <= count_now[p];
      end
    end
  end

  // ---------------------------------------------------------------- properties

  // The helpers tie the count to the distributor's own group record. They
  // are left out (NO_HELPERS) when a weakened copy is searched for a plain
  // counterexample of the bound.
  always_comb begin
    if (past_valid) begin
      for (int p = 0; p < 8; p++) begin
        if (tone_valid[p])
          assert (count_now[p] <= 5'd16);

`ifndef NO_HELPERS
        assert (view_open[p] == u_ingress.open_flag[p]);
        if (view_open[p]) begin
          assert (view_group[p] == u_ingress.open_group[p]);
          assert (view_count[p] <= 5'(u_ingress.open_position[p]) + 5'd1);
        end
`endif
      end
    end
  end

endmodule
