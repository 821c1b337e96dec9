// ============================================================================
// group_mutants.sv  Group admission facts behind two mutant proofs
// ============================================================================

module group_mutants
  import svt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ti_valid,
  input  logic [TI_WIDTH-1:0]    ti_data,
  input  logic [CAL_WIDTH-1:0]   ti_cal,
  input  logic                   vo_ready,
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_mu,
  input  logic                   cfg_flush,
  input  logic [7:0]             cfg_flush_mask
);

  // ---------------------------------------------------------------- partition

  svt_part u_part (
    .clk             (clk),
    .rst_n           (rst_n),
    .ti_valid        (ti_valid),
    .ti_data         (ti_data),
    .ti_cal          (ti_cal),
    .ti_credit       (),
    .vo_valid        (),
    .vo_data         (),
    .vo_ready        (vo_ready),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (),
    .st_group        (),
    .st_err_drop     (),
    .st_err_conflict (),
    .st_err_abort    (),
    .st_err_floor    (),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // ---------------------------------------------------------------- reset

  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  always_comb
    if (!past_valid)
      assume (!rst_n);

  // ---------------------------------------------------------------- internal signals

  // Nets without a driver here, tied by connect after flattening
  wire        h_busy;
  wire        h_clear;
  wire        h_load_a;
  wire        h_load_b;
  wire        mac_idle;
  wire        mac_start;
  wire        mac_tone_valid;
  wire [23:0] held_xa;
  wire [23:0] held_xb;
  wire        read_b;
  wire        pair_fixed;
  wire        active_a;
  wire        active_b;

  // ---------------------------------------------------------------- loads of the group

  // Set once the slot's h register took its entry after the group opened,
  // as the pipeline's own registers do: a clear in the same cycle wins
  logic loaded_a;
  logic loaded_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_a <= 1'b0;
      loaded_b <= 1'b0;
    end else begin
      loaded_a <= !h_clear && (h_load_a || loaded_a);
      loaded_b <= !h_clear && (h_load_b || loaded_b);
    end
  end

  // ---------------------------------------------------------------- properties

  // Mutant 13: with h_busy the pipeline still holds the tone that fixed the
  // pair, so a new group never waits on h_busy alone. Mutant 103: a group
  // opens only with the pipeline idle, and no tone starts with a nonzero x
  // in a slot whose h the group has not loaded, so the clear of h at the
  // group's opening is never seen.
  always_comb begin
    if (past_valid && rst_n) begin
      if (h_busy)
        assert (!mac_idle);
      if (h_clear)
        assert (mac_idle);
      if (mac_start && held_xa != '0)
        assert (loaded_a);
      if (mac_start && held_xb != '0)
        assert (loaded_b);
    end
  end

  // ---------------------------------------------------------------- helpers

  // The pair's reads follow its fixing tone, which waits in the pipeline
  // until they are done, and a fixed pair keeps its slots loaded or on
  // their way until the next group clears them.
  always_comb begin
    if (past_valid && rst_n) begin
      if (read_b || h_load_a || h_load_b)
        assert (mac_tone_valid);
      if (pair_fixed && active_a)
        assert (loaded_a || read_b || h_load_a);
      if (pair_fixed && active_b)
        assert (loaded_b || read_b || h_load_a || h_load_b);
      if (mac_tone_valid && held_xa != '0)
        assert (loaded_a || read_b || h_load_a);
      if (mac_tone_valid && held_xb != '0)
        assert (loaded_b || read_b || h_load_a || h_load_b);
    end
  end

endmodule
