// ============================================================================
// hati_svt.sv  Hati-SVT top level, partitions around the strip
// ============================================================================

module hati_svt
  import svt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_rst_n,
  output logic                    axi_clk_out,

  // ---------------------------------------------------------------- AXI4-Lite

  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // ---------------------------------------------------------------- streams

  input  logic                    dec_valid,
  output logic                    dec_ready,
  input  logic [DEC_WIDTH-1:0]    dec_data,

  output logic                    pre_valid,
  input  logic                    pre_ready,
  output logic [PRE_WIDTH-1:0]    pre_data,

  // ---------------------------------------------------------------- scan

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------- clocks and resets

  logic       axi_clk;
  logic       axi_reset_n;
  logic       axi_falling;
  logic       part_rst_n;
  logic       core_rst_n;

  logic [7:0] part_activity;
  logic [3:0] strip_activity;
  logic       ingress_activity;
  logic       egress_activity;
  logic       count_activity;

  logic [7:0] part_enable;
  logic [3:0] strip_enable;
  logic       ingress_enable;
  logic       egress_enable;
  logic       count_enable;
  logic       cal_enable;

  logic [7:0] part_clk;
  logic [3:0] strip_clk;
  logic       ingress_clk;
  logic       egress_clk;
  logic       count_clk;
  logic       cal_clk;

  svt_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (scan_mode),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .part_rst_n       (part_rst_n),
    .core_rst_n       (core_rst_n),
    .axi_reset_n      (axi_reset_n),
    .axi_falling      (axi_falling),
    .part_activity    (part_activity),
    .strip_activity   (strip_activity),
    .ingress_activity (ingress_activity),
    .egress_activity  (egress_activity),
    .count_activity   (count_activity),
    .part_enable      (part_enable),
    .strip_enable     (strip_enable),
    .ingress_enable   (ingress_enable),
    .egress_enable    (egress_enable),
    .count_enable     (count_enable)
  );

  // ---------------------------------------------------------------- branch gates

  // Every gate is held open by scan_mode in test
  svt_clock_gate u_gate_part0 (
    .clk         (clk),
    .enable      (part_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[0])
  );

  svt_clock_gate u_gate_part1 (
    .clk         (clk),
    .enable      (part_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[1])
  );

  svt_clock_gate u_gate_part2 (
    .clk         (clk),
    .enable      (part_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[2])
  );

  svt_clock_gate u_gate_part3 (
    .clk         (clk),
    .enable      (part_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[3])
  );

  svt_clock_gate u_gate_part4 (
    .clk         (clk),
    .enable      (part_enable[4]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[4])
  );

  svt_clock_gate u_gate_part5 (
    .clk         (clk),
    .enable      (part_enable[5]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[5])
  );

  svt_clock_gate u_gate_part6 (
    .clk         (clk),
    .enable      (part_enable[6]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[6])
  );

  svt_clock_gate u_gate_part7 (
    .clk         (clk),
    .enable      (part_enable[7]),
    .test_enable (scan_mode),
    .gated_clk   (part_clk[7])
  );
  svt_clock_gate u_gate_strip0 (
    .clk         (clk),
    .enable      (strip_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (strip_clk[0])
  );

  svt_clock_gate u_gate_strip1 (
    .clk         (clk),
    .enable      (strip_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (strip_clk[1])
  );

  svt_clock_gate u_gate_strip2 (
    .clk         (clk),
    .enable      (strip_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (strip_clk[2])
  );

  svt_clock_gate u_gate_strip3 (
    .clk         (clk),
    .enable      (strip_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (strip_clk[3])
  );
  svt_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (ingress_enable),
    .test_enable (scan_mode),
    .gated_clk   (ingress_clk)
  );

  svt_clock_gate u_gate_egress (
    .clk         (clk),
    .enable      (egress_enable),
    .test_enable (scan_mode),
    .gated_clk   (egress_clk)
  );

  svt_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  // The calibration table is the largest group of top flops and changes only
  // on a table write, so its AXI branch has a gate of its own.
  svt_clock_gate u_gate_cal (
    .clk         (axi_clk),
    .enable      (cal_enable),
    .test_enable (scan_mode),
    .gated_clk   (cal_clk)
  );

  // ---------------------------------------------------------------- registers

  logic        cfg_enable;
  logic [7:0]  cfg_mu;
  logic        cfg_flush_next;
  logic        cfg_flush;
  logic [7:0]  cfg_flush_mask;

  logic        cal_write;
  logic [3:0]  cal_segment;
  logic [1:0]  cal_antenna;
  logic [31:0] cal_data;
  logic [3:0]  cal_strobe;
  logic [3:0]  cal_read_segment;
  logic [1:0]  cal_read_antenna;
  logic [31:0] cal_read_data;

  logic        tone_sent;
  logic        tone_dropped;
  logic        vector_sent;
  logic        ingress_busy;
  logic [3:0]  strip_busy;
  logic        egress_busy;

  logic [7:0]  st_busy;
  logic [7:0]  st_group;
  logic [7:0]  st_err_drop;
  logic [7:0]  st_err_conflict;
  logic [7:0]  st_err_abort;
  logic [7:0]  st_err_floor;

  svt_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .clk              (clk),
    .count_clk        (count_clk),
    .core_rst_n       (core_rst_n),
    .axi_falling      (axi_falling),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_enable       (cfg_enable),
    .cfg_mu           (cfg_mu),
    .cfg_flush_next   (cfg_flush_next),
    .cfg_flush        (cfg_flush),
    .cfg_flush_mask   (cfg_flush_mask),
    .cal_write        (cal_write),
    .cal_segment      (cal_segment),
    .cal_antenna      (cal_antenna),
    .cal_data         (cal_data),
    .cal_strobe       (cal_strobe),
    .cal_read_segment (cal_read_segment),
    .cal_read_antenna (cal_read_antenna),
    .cal_read_data    (cal_read_data),
    .ev_tone_sent     (tone_sent),
    .ev_tone_dropped  (tone_dropped),
    .ev_vector_sent   (vector_sent),
    .ev_group         (st_group),
    .ev_drop          (st_err_drop),
    .ev_conflict      (st_err_conflict),
    .ev_abort         (st_err_abort),
    .ev_floor         (st_err_floor),
    .core_busy        (ingress_busy | |strip_busy | egress_busy | |st_busy),
    .core_activity    (ingress_activity | |strip_activity | egress_activity),
    .count_activity   (count_activity)
  );

  // ---------------------------------------------------------------- calibration

  logic [3:0]           tone_segment;
  logic [CAL_WIDTH-1:0] tone_coeffs;

  assign cal_enable = cal_write | ~axi_reset_n;

  svt_cal_table u_cal_table (
    .clk           (cal_clk),
    .rst_n         (axi_reset_n),
    .write_enable  (cal_write),
    .write_segment (cal_segment),
    .write_antenna (cal_antenna),
    .write_data    (cal_data),
    .write_strobe  (cal_strobe),
    .read_segment  (cal_read_segment),
    .read_antenna  (cal_read_antenna),
    .read_data     (cal_read_data),
    .core_segment  (tone_segment),
    .core_coeffs   (tone_coeffs)
  );

  // ---------------------------------------------------------------- distributor

  logic [7:0]           credit_return;
  logic [7:0]           tone_valid_next;
  logic [7:0]           tone_valid;
  logic [TI_WIDTH-1:0]  tone_data;
  logic [CAL_WIDTH-1:0] tone_cal;

  svt_ingress u_ingress (
    .clk             (clk),
    .branch_clk      (ingress_clk),
    .rst_n           (core_rst_n),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .cfg_enable      (cfg_enable),
    .cal_segment     (tone_segment),
    .cal_coeffs      (tone_coeffs),
    .credit_return   (credit_return),
    .tone_valid_next (tone_valid_next),
    .tone_valid      (tone_valid),
    .tone_data       (tone_data),
    .tone_cal        (tone_cal),
    .tone_sent       (tone_sent),
    .tone_dropped    (tone_dropped),
    .activity        (ingress_activity),
    .busy            (ingress_busy)
  );

  // ---------------------------------------------------------------- strip stages

  // Column c serves partition c in the north row and c + 4 in the south row
  logic [7:0]                  ti_valid;
  logic [3:0][TI_WIDTH-1:0]    ti_data;
  logic [3:0][CAL_WIDTH-1:0]   ti_cal;
  logic [7:0]                  ti_credit;
  logic [7:0]                  vo_valid;
  logic [7:0][VO_WIDTH-1:0]    vo_data;
  logic [7:0]                  vo_ready;
  logic [3:0]                  column_valid;
  logic [3:0][VO_WIDTH:0]      column_data;
  logic [3:0]                  column_ready;

  svt_strip_stage u_strip0 (
    .clk                   (strip_clk[0]),
    .rst_n                 (core_rst_n),
    .tone_valid_next_north (tone_valid_next[0]),
    .tone_valid_next_south (tone_valid_next[4]),
    .tone_valid_north      (tone_valid[0]),
    .tone_valid_south      (tone_valid[4]),
    .tone_data             (tone_data),
    .tone_cal              (tone_cal),
    .ti_valid_north        (ti_valid[0]),
    .ti_valid_south        (ti_valid[4]),
    .ti_data               (ti_data[0]),
    .ti_cal                (ti_cal[0]),
    .ti_credit_north       (ti_credit[0]),
    .ti_credit_south       (ti_credit[4]),
    .credit_north          (credit_return[0]),
    .credit_south          (credit_return[4]),
    .vo_valid_north        (vo_valid[0]),
    .vo_data_north         (vo_data[0]),
    .vo_ready_north        (vo_ready[0]),
    .vo_valid_south        (vo_valid[4]),
    .vo_data_south         (vo_data[4]),
    .vo_ready_south        (vo_ready[4]),
    .column_valid          (column_valid[0]),
    .column_data           (column_data[0]),
    .column_ready          (column_ready[0]),
    .flush_next            (cfg_flush_next),
    .flush                 (cfg_flush),
    .st_busy_north         (st_busy[0]),
    .st_busy_south         (st_busy[4]),
    .part_activity_north   (part_activity[0]),
    .part_activity_south   (part_activity[4]),
    .activity              (strip_activity[0]),
    .busy                  (strip_busy[0])
  );

  svt_strip_stage u_strip1 (
    .clk                   (strip_clk[1]),
    .rst_n                 (core_rst_n),
    .tone_valid_next_north (tone_valid_next[1]),
    .tone_valid_next_south (tone_valid_next[5]),
    .tone_valid_north      (tone_valid[1]),
    .tone_valid_south      (tone_valid[5]),
    .tone_data             (tone_data),
    .tone_cal              (tone_cal),
    .ti_valid_north        (ti_valid[1]),
    .ti_valid_south        (ti_valid[5]),
    .ti_data               (ti_data[1]),
    .ti_cal                (ti_cal[1]),
    .ti_credit_north       (ti_credit[1]),
    .ti_credit_south       (ti_credit[5]),
    .credit_north          (credit_return[1]),
    .credit_south          (credit_return[5]),
    .vo_valid_north        (vo_valid[1]),
    .vo_data_north         (vo_data[1]),
    .vo_ready_north        (vo_ready[1]),
    .vo_valid_south        (vo_valid[5]),
    .vo_data_south         (vo_data[5]),
    .vo_ready_south        (vo_ready[5]),
    .column_valid          (column_valid[1]),
    .column_data           (column_data[1]),
    .column_ready          (column_ready[1]),
    .flush_next            (cfg_flush_next),
    .flush                 (cfg_flush),
    .st_busy_north         (st_busy[1]),
    .st_busy_south         (st_busy[5]),
    .part_activity_north   (part_activity[1]),
    .part_activity_south   (part_activity[5]),
    .activity              (strip_activity[1]),
    .busy                  (strip_busy[1])
  );

  svt_strip_stage u_strip2 (
    .clk                   (strip_clk[2]),
    .rst_n                 (core_rst_n),
    .tone_valid_next_north (tone_valid_next[2]),
    .tone_valid_next_south (tone_valid_next[6]),
    .tone_valid_north      (tone_valid[2]),
    .tone_valid_south      (tone_valid[6]),
    .tone_data             (tone_data),
    .tone_cal              (tone_cal),
    .ti_valid_north        (ti_valid[2]),
    .ti_valid_south        (ti_valid[6]),
    .ti_data               (ti_data[2]),
    .ti_cal                (ti_cal[2]),
    .ti_credit_north       (ti_credit[2]),
    .ti_credit_south       (ti_credit[6]),
    .credit_north          (credit_return[2]),
    .credit_south          (credit_return[6]),
    .vo_valid_north        (vo_valid[2]),
    .vo_data_north         (vo_data[2]),
    .vo_ready_north        (vo_ready[2]),
    .vo_valid_south        (vo_valid[6]),
    .vo_data_south         (vo_data[6]),
    .vo_ready_south        (vo_ready[6]),
    .column_valid          (column_valid[2]),
    .column_data           (column_data[2]),
    .column_ready          (column_ready[2]),
    .flush_next            (cfg_flush_next),
    .flush                 (cfg_flush),
    .st_busy_north         (st_busy[2]),
    .st_busy_south         (st_busy[6]),
    .part_activity_north   (part_activity[2]),
    .part_activity_south   (part_activity[6]),
    .activity              (strip_activity[2]),
    .busy                  (strip_busy[2])
  );

  svt_strip_stage u_strip3 (
    .clk                   (strip_clk[3]),
    .rst_n                 (core_rst_n),
    .tone_valid_next_north (tone_valid_next[3]),
    .tone_valid_next_south (tone_valid_next[7]),
    .tone_valid_north      (tone_valid[3]),
    .tone_valid_south      (tone_valid[7]),
    .tone_data             (tone_data),
    .tone_cal              (tone_cal),
    .ti_valid_north        (ti_valid[3]),
    .ti_valid_south        (ti_valid[7]),
    .ti_data               (ti_data[3]),
    .ti_cal                (ti_cal[3]),
    .ti_credit_north       (ti_credit[3]),
    .ti_credit_south       (ti_credit[7]),
    .credit_north          (credit_return[3]),
    .credit_south          (credit_return[7]),
    .vo_valid_north        (vo_valid[3]),
    .vo_data_north         (vo_data[3]),
    .vo_ready_north        (vo_ready[3]),
    .vo_valid_south        (vo_valid[7]),
    .vo_data_south         (vo_data[7]),
    .vo_ready_south        (vo_ready[7]),
    .column_valid          (column_valid[3]),
    .column_data           (column_data[3]),
    .column_ready          (column_ready[3]),
    .flush_next            (cfg_flush_next),
    .flush                 (cfg_flush),
    .st_busy_north         (st_busy[3]),
    .st_busy_south         (st_busy[7]),
    .part_activity_north   (part_activity[3]),
    .part_activity_south   (part_activity[7]),
    .activity              (strip_activity[3]),
    .busy                  (strip_busy[3])
  );
  // ---------------------------------------------------------------- egress

  svt_egress u_egress (
    .clk          (egress_clk),
    .rst_n        (core_rst_n),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_ready (column_ready),
    .pre_valid    (pre_valid),
    .pre_ready    (pre_ready),
    .pre_data     (pre_data),
    .vo_valid     (vo_valid),
    .vector_sent  (vector_sent),
    .activity     (egress_activity),
    .busy         (egress_busy)
  );

  // ---------------------------------------------------------------- partitions

  logic [7:0][PART_CHAINS-1:0] part_scan_out;

  svt_part u_part0 (
    .clk             (part_clk[0]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[0]),
    .ti_data         (ti_data[0]),
    .ti_cal          (ti_cal[0]),
    .ti_credit       (ti_credit[0]),
    .vo_valid        (vo_valid[0]),
    .vo_data         (vo_data[0]),
    .vo_ready        (vo_ready[0]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[0]),
    .st_group        (st_group[0]),
    .st_err_drop     (st_err_drop[0]),
    .st_err_conflict (st_err_conflict[0]),
    .st_err_abort    (st_err_abort[0]),
    .st_err_floor    (st_err_floor[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*0 +: PART_CHAINS]),
    .scan_out        (part_scan_out[0])
  );

  svt_part u_part1 (
    .clk             (part_clk[1]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[1]),
    .ti_data         (ti_data[1]),
    .ti_cal          (ti_cal[1]),
    .ti_credit       (ti_credit[1]),
    .vo_valid        (vo_valid[1]),
    .vo_data         (vo_data[1]),
    .vo_ready        (vo_ready[1]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[1]),
    .st_group        (st_group[1]),
    .st_err_drop     (st_err_drop[1]),
    .st_err_conflict (st_err_conflict[1]),
    .st_err_abort    (st_err_abort[1]),
    .st_err_floor    (st_err_floor[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*1 +: PART_CHAINS]),
    .scan_out        (part_scan_out[1])
  );

  svt_part u_part2 (
    .clk             (part_clk[2]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[2]),
    .ti_data         (ti_data[2]),
    .ti_cal          (ti_cal[2]),
    .ti_credit       (ti_credit[2]),
    .vo_valid        (vo_valid[2]),
    .vo_data         (vo_data[2]),
    .vo_ready        (vo_ready[2]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[2]),
    .st_group        (st_group[2]),
    .st_err_drop     (st_err_drop[2]),
    .st_err_conflict (st_err_conflict[2]),
    .st_err_abort    (st_err_abort[2]),
    .st_err_floor    (st_err_floor[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*2 +: PART_CHAINS]),
    .scan_out        (part_scan_out[2])
  );

  svt_part u_part3 (
    .clk             (part_clk[3]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[3]),
    .ti_data         (ti_data[3]),
    .ti_cal          (ti_cal[3]),
    .ti_credit       (ti_credit[3]),
    .vo_valid        (vo_valid[3]),
    .vo_data         (vo_data[3]),
    .vo_ready        (vo_ready[3]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[3]),
    .st_group        (st_group[3]),
    .st_err_drop     (st_err_drop[3]),
    .st_err_conflict (st_err_conflict[3]),
    .st_err_abort    (st_err_abort[3]),
    .st_err_floor    (st_err_floor[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*3 +: PART_CHAINS]),
    .scan_out        (part_scan_out[3])
  );

  svt_part u_part4 (
    .clk             (part_clk[4]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[4]),
    .ti_data         (ti_data[0]),
    .ti_cal          (ti_cal[0]),
    .ti_credit       (ti_credit[4]),
    .vo_valid        (vo_valid[4]),
    .vo_data         (vo_data[4]),
    .vo_ready        (vo_ready[4]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[4]),
    .st_group        (st_group[4]),
    .st_err_drop     (st_err_drop[4]),
    .st_err_conflict (st_err_conflict[4]),
    .st_err_abort    (st_err_abort[4]),
    .st_err_floor    (st_err_floor[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*4 +: PART_CHAINS]),
    .scan_out        (part_scan_out[4])
  );

  svt_part u_part5 (
    .clk             (part_clk[5]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[5]),
    .ti_data         (ti_data[1]),
    .ti_cal          (ti_cal[1]),
    .ti_credit       (ti_credit[5]),
    .vo_valid        (vo_valid[5]),
    .vo_data         (vo_data[5]),
    .vo_ready        (vo_ready[5]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[5]),
    .st_group        (st_group[5]),
    .st_err_drop     (st_err_drop[5]),
    .st_err_conflict (st_err_conflict[5]),
    .st_err_abort    (st_err_abort[5]),
    .st_err_floor    (st_err_floor[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*5 +: PART_CHAINS]),
    .scan_out        (part_scan_out[5])
  );

  svt_part u_part6 (
    .clk             (part_clk[6]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[6]),
    .ti_data         (ti_data[2]),
    .ti_cal          (ti_cal[2]),
    .ti_credit       (ti_credit[6]),
    .vo_valid        (vo_valid[6]),
    .vo_data         (vo_data[6]),
    .vo_ready        (vo_ready[6]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[6]),
    .st_group        (st_group[6]),
    .st_err_drop     (st_err_drop[6]),
    .st_err_conflict (st_err_conflict[6]),
    .st_err_abort    (st_err_abort[6]),
    .st_err_floor    (st_err_floor[6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*6 +: PART_CHAINS]),
    .scan_out        (part_scan_out[6])
  );

  svt_part u_part7 (
    .clk             (part_clk[7]),
    .rst_n           (part_rst_n),
    .ti_valid        (ti_valid[7]),
    .ti_data         (ti_data[3]),
    .ti_cal          (ti_cal[3]),
    .ti_credit       (ti_credit[7]),
    .vo_valid        (vo_valid[7]),
    .vo_data         (vo_data[7]),
    .vo_ready        (vo_ready[7]),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_flush       (cfg_flush),
    .cfg_flush_mask  (cfg_flush_mask),
    .st_busy         (st_busy[7]),
    .st_group        (st_group[7]),
    .st_err_drop     (st_err_drop[7]),
    .st_err_conflict (st_err_conflict[7]),
    .st_err_abort    (st_err_abort[7]),
    .st_err_floor    (st_err_floor[7]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[PART_CHAINS*7 +: PART_CHAINS]),
    .scan_out        (part_scan_out[7])
  );
  // ---------------------------------------------------------------- scan outputs

  // The top's own chains, above the partitions', are stitched by the layout flow
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_scan
    assign scan_out[PART_CHAINS*p +: PART_CHAINS] = part_scan_out[p] & {PART_CHAINS{scan_mode}};
  end

  assign scan_out[SCAN_CHAINS-1:NUM_PARTITIONS*PART_CHAINS] = '0;

  // ---------------------------------------------------------------- gate checks

  // A partition must never see a tone, a flush or a vector handshake, or
  // return a credit, on an edge that its branch gate holds back.
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_gate_check
    assert property (@(posedge clk) disable iff (!part_rst_n)
                     (ti_valid[p] | ti_credit[p] | vo_valid[p] | cfg_flush) |-> part_enable[p]);
  end

endmodule
