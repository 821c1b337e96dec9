// ============================================================================
// svt_gate_monitor.sv  Branch gate closing after traffic stops
// ============================================================================

module svt_gate_monitor #(
  parameter int CLOSE_PART    = 3,
  parameter int CLOSE_STRIP   = 3,
  parameter int CLOSE_INGRESS = 3,
  parameter int CLOSE_EGRESS  = 1,
  parameter int CLOSE_COUNT   = 3,
  parameter int CLOSE_CAL     = 0,
  parameter int BUSY_CLEAR    = 2,
  parameter int MEASURE_MIN   = 16,
  parameter int RESET_SETTLE  = 10
) (
  input logic        clk,
  input logic        rst_n,
  input logic        axi_rst_n,
  input logic        scan_mode,

  input logic        dec_valid,
  input logic        dec_ready,
  input logic [11:0] dec_tone_index,
  input logic        pre_valid,
  input logic        s_axi_awvalid,
  input logic        s_axi_wvalid,
  input logic        s_axi_bvalid,
  input logic        s_axi_arvalid,
  input logic        s_axi_rvalid,
  input logic        core_busy,

  input logic [7:0]  part_enable,
  input logic [3:0]  strip_enable,
  input logic        ingress_enable,
  input logic        egress_enable,
  input logic        count_enable,
  input logic        cal_enable
);

  // ---------------------------------------------------------------- gate table

  localparam int GATES = 16;

  localparam string NAME [GATES] = '{
    "u_gate_part0", "u_gate_part1", "u_gate_part2", "u_gate_part3",
    "u_gate_part4", "u_gate_part5", "u_gate_part6", "u_gate_part7",
    "u_gate_strip0", "u_gate_strip1", "u_gate_strip2", "u_gate_strip3",
    "u_gate_ingress", "u_gate_egress", "u_gate_count", "u_gate_cal"};

  localparam int BOUND [GATES] = '{
    CLOSE_PART, CLOSE_PART, CLOSE_PART, CLOSE_PART,
    CLOSE_PART, CLOSE_PART, CLOSE_PART, CLOSE_PART,
    CLOSE_STRIP, CLOSE_STRIP, CLOSE_STRIP, CLOSE_STRIP,
    CLOSE_INGRESS, CLOSE_EGRESS, CLOSE_COUNT, CLOSE_CAL};

  logic [GATES-1:0] enable;

  assign enable = {cal_enable, count_enable, egress_enable, ingress_enable, strip_enable, part_enable};

  // ---------------------------------------------------------------- port state

  // Every value is taken at the clk edge, as it stood in the cycle before
  logic   request;
  logic   busy_ports;
  logic   in_reset;
  int     settle;
  logic   any_open;
  logic [7:0] group_open;
  logic [7:0] group;
  logic [2:0] partition;

  assign request    = dec_valid | s_axi_awvalid | s_axi_wvalid | s_axi_arvalid;
  assign busy_ports = request | pre_valid | s_axi_bvalid | s_axi_rvalid;
  assign in_reset   = !rst_n || !axi_rst_n || scan_mode || settle != 0;
  assign any_open   = |group_open;
  assign group      = dec_tone_index[11:4];
  assign partition  = group[2:0] + group[5:3];

  // Every gate is held open while the reset passes the synchronizer and
  // the reset pipe, so a stretch starts no earlier than RESET_SETTLE cycles
  // after both pins are high.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n)
      settle <= RESET_SETTLE;
    else if (settle != 0)
      settle <= settle - 1;
  end

  // A partition keeps its group open until the group's last tone (position 15)
  always_ff @(posedge clk) begin
    if (in_reset)
      group_open <= '0;
    else if (dec_valid && dec_ready)
      group_open[partition] <= dec_tone_index[3:0] != 4'hf;
  end

  // ---------------------------------------------------------------- quiet stretches

  // A stretch starts at the last edge that saw a port busy (T0). It counts
  // only if it ends with a new request or with the run, no group was open
  // at T0 and the STATUS busy bit is clear from cycle T0 + BUSY_CLEAR on.
  // Otherwise the block still owed a vector or an error count, and traffic
  // had not stopped. A stretch that a reset cuts is dropped.
  longint cycle;
  longint last_busy;
  bit     started;
  bit     open_at_start;
  bit     owed;
  bit     verbose;
  realtime start_time;
  longint last_high [GATES];

  int     stretches;
  int     measured;
  longint longest;
  realtime longest_from;
  realtime longest_to;
  longint closing [GATES];
  longint checked [GATES];
  int     failures;

  initial begin
    cycle     = 0;
    started   = 1'b0;
    stretches = 0;
    measured  = 0;
    longest   = 0;
    failures  = 0;
    verbose   = $test$plusargs("monitor_verbose");
    for (int g = 0; g < GATES; g++) begin
      closing[g] = 0;
      checked[g] = 0;
    end
  end

  task automatic judge(input longint end_cycle, input realtime end_time);
    longint length;
    length = end_cycle - last_busy;
    if (!started || open_at_start || owed || length <= 0)
      return;
    stretches++;
    if (length >= MEASURE_MIN)
      measured++;
    if (length > longest) begin
      longest      = length;
      longest_from = start_time;
      longest_to   = end_time;
    end
    for (int g = 0; g < GATES; g++) begin
      if (length >= MEASURE_MIN && last_high[g] + 1 > closing[g])
        closing[g] = last_high[g] + 1;
      if (length > BOUND[g])
        checked[g] += length - BOUND[g];
      if (last_high[g] + 1 > BOUND[g]) begin
        failures++;
        $error("gate monitor: %s enable high %0d cycles after traffic stopped at %0t, must be low from cycle %0d",
               NAME[g], last_high[g], start_time, BOUND[g]);
      end
    end
    if (verbose) begin
      string text;
      text = "";
      for (int g = 0; g < GATES; g++)
        text = {text, $sformatf(" %0d", last_high[g] + 1)};
      $display("MONITOR stretch at %0t length %0d closing%s", start_time, length, text);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (in_reset) begin
      started = 1'b0;
    end else if (busy_ports) begin
      if (started && request && !pre_valid)
        judge(cycle - 1, $realtime);
      started       = 1'b1;
      last_busy     = cycle;
      start_time    = $realtime;
      open_at_start = any_open;
      owed          = 1'b0;
      for (int g = 0; g < GATES; g++)
        last_high[g] = -1;
    end else if (started) begin
      if (core_busy !== 1'b0 && cycle - 1 - last_busy >= BUSY_CLEAR)
        owed = 1'b1;
      // offset of the enable's cycle from T0, the cycle just after it being 0
      for (int g = 0; g < GATES; g++)
        if (enable[g] !== 1'b0)
          last_high[g] = cycle - 1 - last_busy;
    end
  end

  final begin
    judge(cycle, $realtime);
    $display("MONITOR quiet stretches %0d long %0d longest %0d cycles from_ns %0d to_ns %0d",
             stretches, measured, longest, longint'(longest_from), longint'(longest_to));
    for (int g = 0; g < GATES; g++)
      $display("MONITOR gate %s closing %0d bound %0d checked %0d",
               NAME[g], closing[g], BOUND[g], checked[g]);
    if (failures != 0)
      $error("gate monitor: %0d late closings", failures);
  end

endmodule
