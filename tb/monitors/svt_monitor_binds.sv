// ============================================================================
// svt_monitor_binds.sv  Binds of the gate and normalizer monitors
// ============================================================================

bind hati_svt svt_gate_monitor u_gate_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .axi_rst_n      (axi_rst_n),
  .scan_mode      (scan_mode),
  .dec_valid      (dec_valid),
  .dec_ready      (dec_ready),
  .dec_tone_index (dec_data[163:152]),
  .pre_valid      (pre_valid),
  .s_axi_awvalid  (s_axi_awvalid),
  .s_axi_wvalid   (s_axi_wvalid),
  .s_axi_bvalid   (s_axi_bvalid),
  .s_axi_arvalid  (s_axi_arvalid),
  .s_axi_rvalid   (s_axi_rvalid),
  .core_busy      (ingress_busy | (|strip_busy) | egress_busy | (|st_busy)),
  .part_enable    (part_enable),
  .strip_enable   (strip_enable),
  .ingress_enable (ingress_enable),
  .egress_enable  (egress_enable),
  .count_enable   (count_enable),
  .cal_enable     (cal_enable)
);

bind part_refresh svt_norm_monitor u_norm_monitor (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (token[S_POWER]),
  .value (power_value[0])
);
