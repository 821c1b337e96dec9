// ============================================================================
// part_power_read.sv  Power read by the refresh step, partition level
// ============================================================================

module part_power_read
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

  // Nets without a driver here, tied by connect after flattening. The RTL
  // is read apart with its own assertions ignored, and a hierarchical name
  // cannot reach into that read.
  wire        power_read;
  wire        power_slot;
  wire [27:0] power_a;
  wire [27:0] power_b;
  wire        refresh_running;
  wire        refresh_pending_b;
  wire        mac_start;
  wire        mac_add;
  wire        mac_tone_valid;
  wire        mac_held_first;
  wire [22:0] held_square_a_re;
  wire [22:0] held_square_a_im;
  wire [22:0] held_square_b_re;
  wire [22:0] held_square_b_im;
  wire [23:0] square_a;
  wire [23:0] square_b;
  wire        pop;
  wire  [6:0] head_fields;
  wire  [4:0] local_group;
  wire        tone_load;
  wire        tone_first;
  wire        tone_free;
  wire        group_open;
  wire        closed;

  localparam logic [27:0] DELTA = 28'd16384;

  // ---------------------------------------------------------------- queue head

  // Tones leave the queue in the order in which they came, so the
  // distributor's rule is applied to them as they are popped. A tone starts
  // a group when no group is open (after reset or a last tone), when it
  // carries restart, or when its local group differs from the previous one.
  logic       head_restart;
  logic       head_last;
  logic [4:0] head_group;
  logic       pop_open;
  logic [4:0] pop_group;
  logic [4:0] pop_count;
  logic       pop_start;
  logic [4:0] pop_count_now;

  assign head_restart  = head_fields[6];
  assign head_last     = head_fields[5];
  assign head_group    = head_fields[4:0];
  assign pop_start     = !pop_open || head_restart || (head_group != pop_group);
  assign pop_count_now = pop_start ? 5'd1 : pop_count + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_open  <= 1'b0;
      pop_group <= 5'd0;
      pop_count <= 5'd0;
    end else if (pop) begin
      pop_open  <= !head_last;
      pop_group <= head_group;
      pop_count <= pop_count_now;
    end
  end

  always_comb
    if (pop)
      assume (pop_count_now <= 5'd16);

  // ---------------------------------------------------------------- tone pipeline input

  // Tones loaded into the pipeline since the last tone_first, that tone
  // included
  logic [4:0] count;
  logic [4:0] count_now;
  logic       group_seen;

  assign count_now = tone_first ? 5'd1 : count + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 5'd0;
      group_seen <= 1'b0;
    end else if (tone_load) begin
      count      <= count_now;
      group_seen <= group_seen || tone_first;
    end
  end

  // ---------------------------------------------------------------- accumulation record

  logic        first_start;
  logic        loaded;
  logic [4:0]  adds;
  logic        pending;
  logic [27:0] power;

  assign first_start = mac_start && mac_held_first;
  assign pending     = mac_tone_valid && mac_held_first;
  assign power       = power_slot ? power_b : power_a;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (first_start)
      loaded <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (first_start)
      adds <= 5'd0;
    else if (mac_add)
      adds <= adds + 5'd1;
  end

  // ---------------------------------------------------------------- properties

  always_comb begin
    if (past_valid) begin
      if (power_read) begin
        assert (loaded);
        assert (power >= DELTA);
      end
      if (tone_load) begin
        assert (tone_free);
        assert (count_now <= 5'd16);
      end
    end
  end

  // ---------------------------------------------------------------- helpers

  // Left out (NO_HELPERS) when a weakened copy is searched for a plain
  // counterexample of the properties
`ifndef NO_HELPERS
  always_comb begin
    if (past_valid) begin
      if (group_open || closed)
        assert (group_seen);
      if (group_seen && !loaded)
        assert (pending);
      if (refresh_running || refresh_pending_b)
        assert (loaded);

      if (mac_tone_valid) begin
        assert (held_square_a_re <= 23'd4194304);
        assert (held_square_a_im <= 23'd4194304);
        assert (held_square_b_re <= 23'd4194304);
        assert (held_square_b_im <= 23'd4194304);
      end
      if (mac_add) begin
        assert (square_a <= 24'd8388608);
        assert (square_b <= 24'd8388608);
      end

      assert (count <= 5'd16);
      assert (pop_count <= 5'd16);
      if (group_open) begin
        assert (pop_open);
        assert (pop_group == local_group);
        assert (count <= pop_count);
      end
      if (pending)
        assert (count == 5'd1);
      if (loaded) begin
        assert (power_a >= DELTA);
        assert (power_b >= DELTA);
        assert (6'(adds) + 6'(mac_add) <= 6'd16);
        assert (power_a <= DELTA + (28'(adds) << 23));
        assert (power_b <= DELTA + (28'(adds) << 23));
        if (!pending)
          assert (6'(adds) + 6'(mac_add) + 6'(mac_tone_valid) <= 6'(count));
      end
    end
  end
`endif

endmodule
