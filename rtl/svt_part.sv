// ============================================================================
// svt_part.sv  Steering tracker partition
// ============================================================================

module svt_part
  import svt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ti_valid,
  input  logic [TI_WIDTH-1:0]    ti_data,
  input  logic [CAL_WIDTH-1:0]   ti_cal,
  output logic                   ti_credit,

  output logic                   vo_valid,
  output logic [VO_WIDTH-1:0]    vo_data,
  input  logic                   vo_ready,

  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_mu,
  input  logic                   cfg_flush,
  input  logic [7:0]             cfg_flush_mask,

  output logic                   st_busy,
  output logic                   st_group,
  output logic                   st_err_drop,
  output logic                   st_err_conflict,
  output logic                   st_err_abort,
  output logic                   st_err_floor,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // ---------------------------------------------------------------- enable and flush

  // Both are registered at the port, because they fan out to the group
  // logic and to all 256 valid bits
  logic       enable;
  logic       flush;
  logic [7:0] flush_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      flush      <= 1'b0;
      flush_mask <= 8'd0;
    end else begin
      enable     <= cfg_enable;
      flush      <= cfg_flush;
      flush_mask <= cfg_flush_mask;
    end
  end

  // ---------------------------------------------------------------- tone queue

  logic                 pop;
  logic                 head_valid;
  logic [TI_WIDTH-1:0]  head_data;
  logic [CAL_WIDTH-1:0] cal_hold;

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
    .cal_hold   (cal_hold)
  );

  // ---------------------------------------------------------------- group control

  logic        cal_load;
  logic        tone_free;
  logic        mac_idle;
  logic        h_busy;
  logic        refresh_done;
  logic        tone_load;
  logic [95:0] tone_y;
  logic [23:0] tone_xa;
  logic [23:0] tone_xb;
  logic        tone_first;
  logic        tone_last;
  logic        h_clear;
  logic        fix_pair;
  logic [2:0]  fix_station_a;
  logic [2:0]  fix_station_b;
  logic [4:0]  fix_local_group;
  logic [2:0]  station_a;
  logic [2:0]  station_b;
  logic        active_a;
  logic        active_b;
  logic [4:0]  local_group;
  logic        group_open;
  logic        closed;
  logic        event_group;
  logic        event_drop;
  logic        event_conflict;
  logic        event_abort;

  part_group u_group (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .cal_load        (cal_load),
    .cfg_enable      (enable),
    .tone_free       (tone_free),
    .mac_idle        (mac_idle),
    .h_busy          (h_busy),
    .refresh_done    (refresh_done),
    .tone_load       (tone_load),
    .tone_y          (tone_y),
    .tone_xa         (tone_xa),
    .tone_xb         (tone_xb),
    .tone_first      (tone_first),
    .tone_last       (tone_last),
    .h_clear         (h_clear),
    .fix_pair        (fix_pair),
    .fix_station_a   (fix_station_a),
    .fix_station_b   (fix_station_b),
    .fix_local_group (fix_local_group),
    .station_a       (station_a),
    .station_b       (station_b),
    .active_a        (active_a),
    .active_b        (active_b),
    .local_group     (local_group),
    .group_open      (group_open),
    .closed          (closed),
    .event_group     (event_group),
    .event_drop      (event_drop),
    .event_conflict  (event_conflict),
    .event_abort     (event_abort)
  );

  // ---------------------------------------------------------------- shared multipliers

  logic [NUM_CMUL-1:0][CMUL_A_WIDTH-1:0] mac_a_re;
  logic [NUM_CMUL-1:0][CMUL_A_WIDTH-1:0] mac_a_im;
  logic [NUM_CMUL-1:0][CMUL_B_WIDTH-1:0] mac_b_re;
  logic [NUM_CMUL-1:0][CMUL_B_WIDTH-1:0] mac_b_im;
  logic [NUM_CMUL-1:0][1:0]              mac_mode;
  logic [3:0][CMUL_A_WIDTH-1:0]          refresh_a_re;
  logic [3:0][CMUL_A_WIDTH-1:0]          refresh_a_im;
  logic [3:0][CMUL_B_WIDTH-1:0]          refresh_b_re;
  logic [3:0][CMUL_B_WIDTH-1:0]          refresh_b_im;
  logic [3:0][1:0]                       refresh_mode;
  logic [NUM_CMUL-1:0][CMUL_P_WIDTH-1:0] mul_p_re;
  logic [NUM_CMUL-1:0][CMUL_P_WIDTH-1:0] mul_p_im;

  // The tone pipeline and the refresh never issue in the same cycle, and an
  // idle source drives zeros, so their operands merge with an OR
  for (genvar m = 0; m < NUM_CMUL; m++) begin : g_cmul
    logic [CMUL_A_WIDTH-1:0] a_re;
    logic [CMUL_A_WIDTH-1:0] a_im;
    logic [CMUL_B_WIDTH-1:0] b_re;
    logic [CMUL_B_WIDTH-1:0] b_im;
    logic [1:0]              mode;

    if (m < 4) begin : g_shared
      assign a_re = mac_a_re[m] | refresh_a_re[m];
      assign a_im = mac_a_im[m] | refresh_a_im[m];
      assign b_re = mac_b_re[m] | refresh_b_re[m];
      assign b_im = mac_b_im[m] | refresh_b_im[m];
      assign mode = mac_mode[m] | refresh_mode[m];
    end else begin : g_tone_only
      assign a_re = mac_a_re[m];
      assign a_im = mac_a_im[m];
      assign b_re = mac_b_re[m];
      assign b_im = mac_b_im[m];
      assign mode = mac_mode[m];
    end

    part_cmul u_cmul (
      .clk  (clk),
      .a_re (a_re),
      .a_im (a_im),
      .b_re (b_re),
      .b_im (b_im),
      .mode (mode),
      .p_re (mul_p_re[m]),
      .p_im (mul_p_im[m])
    );
  end

  // ---------------------------------------------------------------- tone pipeline

  logic                h_load_a;
  logic                h_load_b;
  logic [127:0]        h_pair_rdata;
  logic                power_ready;
  logic                grad_ready;
  logic [27:0]         power_a;
  logic [27:0]         power_b;
  logic [3:0][33:0]    grad_a_re;
  logic [3:0][33:0]    grad_a_im;
  logic [3:0][33:0]    grad_b_re;
  logic [3:0][33:0]    grad_b_im;

  part_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .tone_load   (tone_load),
    .tone_y      (tone_y),
    .tone_xa     (tone_xa),
    .tone_xb     (tone_xb),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .h_clear     (h_clear),
    .h_load_a    (h_load_a),
    .h_load_b    (h_load_b),
    .h_rdata     (h_pair_rdata),
    .h_busy      (h_busy),
    .mul_a_re    (mac_a_re),
    .mul_a_im    (mac_a_im),
    .mul_b_re    (mac_b_re),
    .mul_b_im    (mac_b_im),
    .mul_mode    (mac_mode),
    .mul_p_re    (mul_p_re),
    .mul_p_im    (mul_p_im),
    .power_a     (power_a),
    .power_b     (power_b),
    .grad_a_re   (grad_a_re),
    .grad_a_im   (grad_a_im),
    .grad_b_re   (grad_b_re),
    .grad_b_im   (grad_b_im),
    .tone_free   (tone_free),
    .idle        (mac_idle),
    .power_ready (power_ready),
    .grad_ready  (grad_ready)
  );

  // ---------------------------------------------------------------- refresh

  logic                h_slot;
  logic                v_slot;
  logic                h_read;
  logic                h_write;
  logic [127:0]        h_hi_wdata;
  logic [63:0]         h_lo_wdata;
  logic [127:0]        h_hi_rdata;
  logic [63:0]         h_lo_rdata;
  logic                v_read;
  logic                v_write;
  logic [127:0]        v_wdata;
  logic [127:0]        v_rdata;
  logic                valid_set;
  logic                entry_valid_a;
  logic                entry_valid_b;
  logic                write_ok_a;
  logic                write_ok_b;
  logic                egress_empty;
  logic                vector_push;
  logic [VO_WIDTH-1:0] vector_data;
  logic                floor_hit;
  logic                refresh_busy;

  part_refresh u_refresh (
    .clk           (clk),
    .rst_n         (rst_n),
    .closed        (closed),
    .active_a      (active_a),
    .active_b      (active_b),
    .station_a     (station_a),
    .station_b     (station_b),
    .local_group   (local_group),
    .entry_valid_a (entry_valid_a),
    .entry_valid_b (entry_valid_b),
    .write_ok_a    (write_ok_a),
    .write_ok_b    (write_ok_b),
    .power_ready   (power_ready),
    .grad_ready    (grad_ready),
    .egress_empty  (egress_empty),
    .cfg_mu        (cfg_mu),
    .cal_load      (cal_load),
    .cal_data      (cal_hold),
    .power_a       (power_a),
    .power_b       (power_b),
    .grad_a_re     (grad_a_re),
    .grad_a_im     (grad_a_im),
    .grad_b_re     (grad_b_re),
    .grad_b_im     (grad_b_im),
    .mul_a_re      (refresh_a_re),
    .mul_a_im      (refresh_a_im),
    .mul_b_re      (refresh_b_re),
    .mul_b_im      (refresh_b_im),
    .mul_mode      (refresh_mode),
    .mul_p_re      (mul_p_re[3:0]),
    .mul_p_im      (mul_p_im[3:0]),
    .h_slot        (h_slot),
    .h_read        (h_read),
    .h_write       (h_write),
    .h_hi_wdata    (h_hi_wdata),
    .h_lo_wdata    (h_lo_wdata),
    .h_hi_rdata    (h_hi_rdata),
    .h_lo_rdata    (h_lo_rdata),
    .v_slot        (v_slot),
    .v_read        (v_read),
    .v_write       (v_write),
    .v_wdata       (v_wdata),
    .v_rdata       (v_rdata),
    .valid_set     (valid_set),
    .vector_push   (vector_push),
    .vector_data   (vector_data),
    .floor_hit     (floor_hit),
    .busy          (refresh_busy),
    .done          (refresh_done)
  );

  // ---------------------------------------------------------------- entry store

  part_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .fix_pair        (fix_pair),
    .fix_station_a   (fix_station_a),
    .fix_station_b   (fix_station_b),
    .fix_local_group (fix_local_group),
    .station_a       (station_a),
    .station_b       (station_b),
    .local_group     (local_group),
    .h_load_a        (h_load_a),
    .h_load_b        (h_load_b),
    .h_pair_rdata    (h_pair_rdata),
    .h_busy          (h_busy),
    .h_slot          (h_slot),
    .h_read          (h_read),
    .h_write         (h_write),
    .h_hi_wdata      (h_hi_wdata),
    .h_lo_wdata      (h_lo_wdata),
    .h_hi_rdata      (h_hi_rdata),
    .h_lo_rdata      (h_lo_rdata),
    .v_slot          (v_slot),
    .v_read          (v_read),
    .v_write         (v_write),
    .v_wdata         (v_wdata),
    .v_rdata         (v_rdata),
    .valid_set       (valid_set),
    .entry_valid_a   (entry_valid_a),
    .entry_valid_b   (entry_valid_b),
    .write_ok_a      (write_ok_a),
    .write_ok_b      (write_ok_b),
    .flush           (flush),
    .flush_mask      (flush_mask)
  );

  // ---------------------------------------------------------------- output buffer

  part_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (vector_push),
    .push_data (vector_data),
    .empty     (egress_empty),
    .vo_valid  (vo_valid),
    .vo_data   (vo_data),
    .vo_ready  (vo_ready)
  );

  // ---------------------------------------------------------------- events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_group        <= 1'b0;
      st_err_drop     <= 1'b0;
      st_err_conflict <= 1'b0;
      st_err_abort    <= 1'b0;
      st_err_floor    <= 1'b0;
    end else begin
      st_group        <= event_group;
      st_err_drop     <= event_drop;
      st_err_conflict <= event_conflict;
      st_err_abort    <= event_abort;
      st_err_floor    <= floor_hit;
    end
  end

  // ---------------------------------------------------------------- busy

  // Held while anything is in the partition, including an event or credit
  // pulse still to be clocked out, so the branch clock stops only when idle
  always_ff @(posedge clk) begin
    if (!rst_n)
      st_busy <= 1'b0;
    else
      st_busy <= ti_valid || head_valid || !mac_idle || h_busy || group_open || closed
              || refresh_busy || !egress_empty || pop || cfg_flush || flush
              || event_group || event_drop || event_conflict || event_abort || floor_hit;
  end

endmodule
