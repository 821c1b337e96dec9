// ============================================================================
// hati_svt_fourstate_tb.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module hati_svt_fourstate_tb;
  import svt_pkg::*;

  // ---------------------------------------------------------------- settings

  localparam real PERIOD_NS       = 1.0;
  localparam int  PRE_RESET       = 3;    // cycles from X before the reset
  localparam int  RESET_CYCLES    = 4;    // the pins' minimum low time
  localparam int  SETTLE_CYCLES   = 7;    // synchronizer stages and reset stages behind the pins
  localparam int  VECTOR_TIMEOUT  = 400;
  localparam int  AXI_TIMEOUT     = 40;

  // ---------------------------------------------------------------- DUT

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   axi_clk_out;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [DEC_WIDTH-1:0]   dec_data;
  logic                   pre_valid;
  logic                   pre_ready;
  logic [PRE_WIDTH-1:0]   pre_data;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hati_svt dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------- control outputs

  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "dec_ready", "pre_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "axi_clk_out"};

  logic [CONTROLS-1:0] controls;
  assign controls = {axi_clk_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
                     s_axi_wready, s_axi_awready, pre_valid, dec_ready};

  // Checked at every falling edge once armed, so that both phases of
  // axi_clk_out and every registered output are seen.
  bit      armed;
  int      cycle;
  int      unknown_samples;
  int      first_known = -1;
  int      release_cycle;
  int      vectors;
  bit      unknown_at_start;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (first_known < 0 && !$isunknown(controls) && release_cycle > 0)
      first_known = cycle - release_cycle;
    if (armed) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown_samples++;
          if (unknown_samples <= 10)
            $display("cycle %0d: %s is unknown (%b)", cycle, CONTROL_NAMES[i], controls[i]);
        end
      end
    end
  end

  always @(posedge clk)
    if (pre_valid === 1'b1 && pre_ready === 1'b1)
      vectors <= vectors + 1;

  // ---------------------------------------------------------------- stimulus

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits at falling edges for a signal to be high, with a time-out
  `define WAIT_FOR(signal, what, limit) \
    begin \
      automatic int waited = 0; \
      while (signal !== 1'b1 && waited <= limit) begin \
        @(negedge clk); \
        waited++; \
      end \
      if (signal !== 1'b1) $error("no %s within %0d cycles", what, limit); \
    end

  // AXI transfers are set up and taken on the core clock's falling edges,
  // which keeps them clear of the axi_clk edges.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    `WAIT_FOR(s_axi_awready, "write address ready", AXI_TIMEOUT)
    @(posedge axi_clk_out);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    `WAIT_FOR(s_axi_bvalid, "write response", AXI_TIMEOUT)
    @(posedge axi_clk_out);
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    `WAIT_FOR(s_axi_arready, "read address ready", AXI_TIMEOUT)
    @(posedge axi_clk_out);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    `WAIT_FOR(s_axi_rvalid, "read data", AXI_TIMEOUT)
    data = s_axi_rdata;
    @(posedge axi_clk_out);
    @(negedge clk);
  endtask

  // One group of 16 tones for station 0, slot a, in partition 0
  function automatic logic [DEC_WIDTH-1:0] tone_word(input int tone);
    logic [DEC_WIDTH-1:0] word = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      word[24 * antenna +: 12]      = 12'h200 + 12'(16 * tone + antenna);
      word[24 * antenna + 12 +: 12] = 12'h0c0 - 12'(8 * antenna);
    end
    word[107:96]  = 12'h400;
    word[119:108] = 12'h000;
    word[146:144] = 3'd0;
    word[147]     = 1'b1;
    word[151]     = 1'b0;
    word[163:152] = 12'(tone);
    word[167:164] = 4'd0;
    return word;
  endfunction

  task automatic send_group;
    for (int tone = 0; tone < 16; tone++) begin
      dec_data  = tone_word(tone);
      dec_valid = 1'b1;
      @(posedge clk);
      while (dec_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      dec_valid = 1'b0;
      cycles(2);
    end
  endtask

  task automatic pulse_reset(ref logic pin);
    @(negedge clk);
    pin = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    pin = 1'b1;
  endtask

  logic [31:0] read_data;

  initial begin
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    dec_valid     = 1'b0;
    dec_data      = '0;
    pre_ready     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // Joint reset from an unknown state
    cycles(PRE_RESET);
    unknown_at_start = $isunknown(controls);
    if (!unknown_at_start)
      $error("control outputs are already known before the reset, so the start is not unknown");
    @(negedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    release_cycle = cycle;
    // The readies stay low until the outputs are checked, so that only
    // the reset itself can have made the outputs known.
    cycles(SETTLE_CYCLES);
    armed = 1'b1;
    cycles(20);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    pre_ready    = 1'b1;

    // Traffic: enable, one group, counters
    axi_write(12'h000, 32'h1);
    axi_read(12'h000, read_data);
    if (read_data !== 32'h1)
      $error("CTRL reads %h after writing 1", read_data);
    send_group();
    `WAIT_FOR(pre_valid, "vector", VECTOR_TIMEOUT)
    cycles(20);
    axi_read(12'h014, read_data);
    if ($isunknown(read_data))
      $error("GROUPS reads %h", read_data);

    // Each reset alone, at its minimum length, with the other domain running
    pulse_reset(axi_rst_n);
    cycles(20);
    pulse_reset(rst_n);
    cycles(20);
    axi_read(12'h00c, read_data);
    cycles(20);

    $display("FIGURE fourstate_unknown_before_reset %0d", unknown_at_start);
    $display("FIGURE fourstate_known_after_cycles %0d", first_known);
    $display("FIGURE fourstate_unknown_samples %0d", unknown_samples);
    $display("FIGURE fourstate_vectors %0d", vectors);
    if (unknown_samples > 0)
      $error("%0d unknown control output samples after reset", unknown_samples);
    if (first_known < 0 || first_known > SETTLE_CYCLES)
      $error("control outputs known only %0d cycles after the reset pins rose", first_known);
    if (vectors < 1)
      $error("no vector left the precoder port");
    $display("FOURSTATE DONE");
    $finish;
  end

  // Watchdog
  initial begin
    #(5000 * PERIOD_NS);
    $error("watchdog: bench did not finish");
    $finish;
  end

endmodule
