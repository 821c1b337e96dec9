// ============================================================================
// hati_svt_tb.sv  Self-checking testbench of Hati-SVT
// ============================================================================

`timescale 1ns/1ps

module hati_svt_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int STIM_DEPTH         = 65536;
  localparam int EXPECT_DEPTH       = 16384;
  localparam int PARTITIONS         = 8;
  localparam int GROUPS             = 256;
  localparam int SYMBOLS            = 16;
  localparam int ERROR_LIMIT        = 8;

  localparam int RESET_MIN_CYCLES   = 4;
  localparam int INIT_RESET_CYCLES  = 10;
  localparam int AXI_SETTLE_CYCLES  = 20;
  // Long stalls fill the output buffers, the column skids, the tone queues
  // and the credits, which short random stalls never do.
  localparam int BACKPRESSURE_PERIOD = 512;
  localparam int BACKPRESSURE_STALL  = 384;

  // Merge of a column: between the two vectors of one refresh, at most two
  // vectors of the partner partition and at most fourteen in all leave pre_.
  localparam int MERGE_PARTNER_LIMIT = 2;
  localparam int MERGE_TOTAL_LIMIT   = 14;

  // Counter updates in clk edges after the port transfer, for a tone into an
  // idle ingress and partition. A read returns the counts as they stand after
  // the clk edge of its AR handshake.
  localparam int TONES_UPDATE_EDGES  = 3;
  localparam int GROUPS_UPDATE_EDGES = 6;
  localparam int SNAPSHOT_LEAD_AXI   = 6;

  // Reset windows in clk edges after the first edge that sees a pin fall or
  // rise. Each domain is held through five synchronizer stages and two
  // more, checked with one cycle of margin at each end. The AXI domain
  // samples its delayed reset on its own edge, so its readies are checked
  // only from two AXI cycles later.
  localparam int CORE_CLOSED_FROM   = 9;
  localparam int CORE_CLOSED_UNTIL  = 6;
  localparam int CORE_OPEN_AFTER    = 7;
  localparam int AXI_IN_RESET_FROM  = 7;
  localparam int AXI_IN_RESET_UNTIL = 6;
  localparam int AXI_CLOSED_FROM    = 12;
  localparam int AXI_CLOSED_UNTIL   = 5;
  localparam int AXI_PROBE_FROM     = 11;
  localparam int AXI_SAMPLE_CYCLES  = 2;

  // Sampled cycles from a pin seen low to the last cycle its fifth stage can
  // still hold the divider, with one cycle of margin
  localparam int DIVIDER_HOLD_REACH = 7;

  // Reads made inside a core reset start this many clk edges after the pin
  // falls, well after the reset has reached the AXI domain's copy of it
  localparam int READS_IN_RESET_FROM = 20;

  // A core reset with bit 18 of its payload holds pre_ready low until a
  // vector waits at the precoder port, and opens it for the one edge that
  // bits 23:20 name, counted from the first edge that sees the pin low.
  // The top's core units take their reset at edge 6: five synchronizer
  // stages and the reset pipe, whose two stages assert together. A vector
  // taken at edge 5 is the last event the egress reports before it.
  localparam int RESET_VECTOR_EDGE_MIN = 1;
  localparam int RESET_VECTOR_EDGE_MAX = 8;

  // A timed write is presented this many clk edges before its AW/W
  // handshake, and the first of its tones this many before its transfer, as
  // an idle block takes them. Each timed write checks the edges it got.
  localparam int TIMED_WRITE_EDGES = 4;
  localparam int TIMED_TONE_EDGES  = 2;

  localparam int RUN_LIMIT_CYCLES   = 400000;
  localparam int READY_LIMIT_CYCLES = 5000;
  localparam int IDLE_LIMIT_CYCLES  = 5000;
  localparam int AXI_LIMIT_CYCLES   = 200;
  localparam int END_DRAIN_CYCLES   = 200;

  localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_TONE      = 8'h01;
  localparam logic [7:0] OP_AXI_WRITE = 8'h02;
  localparam logic [7:0] OP_AXI_READ  = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h04;
  localparam logic [7:0] OP_WAIT      = 8'h05;
  localparam logic [7:0] OP_RESET     = 8'h06;
  localparam logic [7:0] OP_SEGMENT   = 8'h07;
  localparam logic [7:0] OP_READY     = 8'h08;
  localparam logic [7:0] OP_MARK      = 8'h09;

  // tone argument: gap in bits 13:0, vectors of its refresh in bits 15:14
  localparam int TONE_GAP_BITS      = 14;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_MU      = 12'h004;
  localparam logic [11:0] ADDR_TONES   = 12'h010;
  localparam logic [11:0] ADDR_GROUPS  = 12'h014;
  localparam logic [11:0] ADDR_DROPPED = 12'h01c;
  localparam logic [31:0] MU_RESET     = 32'h0000_0040;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  wire          axi_clk_out;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;

  logic         dec_valid;
  wire          dec_ready;
  logic [167:0] dec_data;

  wire          pre_valid;
  logic         pre_ready;
  wire  [111:0] pre_data;

  logic         scan_en;
  logic         scan_mode;
  logic [177:0] scan_in;
  wire  [177:0] scan_out;

  hati_svt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .pre_valid     (pre_valid),
    .pre_ready     (pre_ready),
    .pre_data      (pre_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        case_name;
  string        file_name;
  bit           ready_forced;
  bit           verbose;
  int           errors;
  real          period_ns;
  real          half_ns;
  real          quarter_ns;
  longint       cycle;

  // reset pins, as clk edges at which each pin is first seen low and high
  longint       core_fall;
  longint       core_rise;
  longint       axi_fall;
  longint       axi_rise;
  longint       first_core_fall;

  // case files
  logic [255:0] stim_mem   [0:STIM_DEPTH-1];
  logic [127:0] expect_mem [0:EXPECT_DEPTH-1];
  int           expect_count;
  int           part_list  [0:PARTITIONS-1][0:EXPECT_DEPTH-1];
  int           part_count [0:PARTITIONS-1];
  int           part_next  [0:PARTITIONS-1];
  int           segment;
  int           event_index;
  bit           pair_second [0:EXPECT_DEPTH-1];

  // values just before the coming clk edge
  longint       smp_cycle;
  logic         smp_dec_valid;
  logic         smp_dec_ready;
  logic         smp_pre_valid;
  logic         smp_pre_ready;
  logic [111:0] smp_pre_data;
  logic         smp_awvalid;
  logic         smp_awready;
  logic         smp_wvalid;
  logic         smp_wready;
  logic         smp_bvalid;
  logic         smp_bready;
  logic [1:0]   smp_bresp;
  logic         smp_arvalid;
  logic         smp_arready;
  logic         smp_rvalid;
  logic         smp_rready;
  logic [31:0]  smp_rdata;
  logic [1:0]   smp_rresp;

  // precoder pattern
  int           ready_percent;
  longint       ready_hold_until;
  bit           ready_closed;
  longint       ready_open_edge;
  longint       last_pre_handshake;
  logic [31:0]  ready_state;
  logic [31:0]  axi_state;

  // figures
  bit           figures_open;
  int           symbol;
  longint       symbol_first_tone [0:SYMBOLS-1];
  longint       symbol_last_vector[0:SYMBOLS-1];
  longint       group_close_cycle [0:GROUPS-1];
  int           group_close_symbol[0:GROUPS-1];
  longint       max_group_latency;
  real          idle_from_ns;
  real          idle_to_ns;
  bit           idle_from_seen;
  bit           idle_to_seen;

  // tallies
  int           tones_sent;
  int           vectors_checked;
  int           late_vectors;
  longint       dec_stall_cycles;
  int           axi_writes;
  int           axi_reads;
  int           resets;
  int           collisions;

  // merge figures
  longint       pre_transfers;
  longint       part_transfers    [0:PARTITIONS-1];
  int           pair_first        [0:PARTITIONS-1];
  longint       pair_total_mark   [0:PARTITIONS-1];
  longint       pair_partner_mark [0:PARTITIONS-1];
  int           pairs_expected;
  int           pairs_checked;
  int           pairs_contended;
  int           pair_worst_partner;
  int           pair_worst_total;

  // snapshot figures
  int           snapshot_reads;
  int           snapshot_edges_seen;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", case_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", case_name, errors);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("BENCH FAIL %s cycle %0d: %s", case_name, cycle, message);
    $finish;
  endtask

  function automatic string vector_text(input logic [111:0] word);
    return $sformatf("group %0d station %0d age %0d v %h", word[106:99], word[98:96],
                     word[111:107], word[95:0]);
  endfunction

  // ==========================================================================
  // Clock and timing points
  // ==========================================================================

  // Inputs change a quarter period after a rising edge, and outputs are
  // sampled a quarter period before one, so the bench never races the
  // design's own edges or the divided clock that follows them.
  initial begin : clock_gen
    clk        = 1'b0;
    cycle      = 0;
    period_ns  = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    half_ns    = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(half_ns);
      clk   = 1'b0;
    end
  end

  task automatic at_drive();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic at_axi_drive();
    @(posedge axi_clk_out);
    #(quarter_ns);
  endtask

  task automatic wait_until(input longint edge_index);
    while (cycle < edge_index)
      at_drive();
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h6b8b_4567 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Sampler and level checks
  // ==========================================================================

  bit     axi_edge_in_reset;
  bit     axi_clk_checked;

  initial begin : sampler
    logic   last_axi_clk;
    longint quiet_since;
    longint scan_since;
    longint core_low_at;
    longint axi_low_at;
    last_axi_clk = 1'b0;
    quiet_since  = 0;
    scan_since   = -10;
    core_low_at  = 0;
    axi_low_at   = 0;
    @(posedge clk);
    forever begin
      @(negedge clk);
      #(quarter_ns);
      smp_cycle     = cycle;
      smp_dec_valid = dec_valid;
      smp_dec_ready = dec_ready;
      smp_pre_valid = pre_valid;
      smp_pre_ready = pre_ready;
      smp_pre_data  = pre_data;
      smp_awvalid   = s_axi_awvalid;
      smp_awready   = s_axi_awready;
      smp_wvalid    = s_axi_wvalid;
      smp_wready    = s_axi_wready;
      smp_bvalid    = s_axi_bvalid;
      smp_bready    = s_axi_bready;
      smp_bresp     = s_axi_bresp;
      smp_arvalid   = s_axi_arvalid;
      smp_arready   = s_axi_arready;
      smp_rvalid    = s_axi_rvalid;
      smp_rready    = s_axi_rready;
      smp_rdata     = s_axi_rdata;
      smp_rresp     = s_axi_rresp;

      // core port closed in reset
      if (cycle + 1 >= core_fall + CORE_CLOSED_FROM && cycle + 1 <= core_rise + CORE_CLOSED_UNTIL) begin
        if (dec_ready !== 1'b0)
          fail($sformatf("dec_ready is %b during core reset", dec_ready));
        if (pre_valid !== 1'b0)
          fail($sformatf("pre_valid is %b during core reset", pre_valid));
      end

      // known control outputs once reset has acted
      if (cycle + 1 >= first_core_fall + CORE_CLOSED_FROM) begin
        if ($isunknown({dec_ready, pre_valid}))
          fail($sformatf("unknown control output: dec_ready %b pre_valid %b", dec_ready, pre_valid));
        if (pre_valid === 1'b1 && $isunknown(pre_data))
          fail($sformatf("unknown pre_data %h", pre_data));
      end
      if (scan_mode !== 1'b1 && scan_out !== '0)
        fail($sformatf("scan_out is %h outside scan mode", scan_out));

      // divided clock: toggles every cycle unless both resets stop it low
      // and follows clk itself in scan mode. The stop is excused only while
      // both pins were low within the synchronizer's reach, so a reset of
      // one domain alone must leave the clock running.
      if (rst_n !== 1'b1)
        core_low_at = cycle;
      if (axi_rst_n !== 1'b1)
        axi_low_at = cycle;
      if (cycle - core_low_at <= DIVIDER_HOLD_REACH && cycle - axi_low_at <= DIVIDER_HOLD_REACH)
        quiet_since = cycle;
      if (scan_mode !== 1'b0) begin
        scan_since  = cycle;
        quiet_since = cycle;
        if (axi_clk_out !== 1'b0)
          fail($sformatf("axi_clk_out is %b with clk low in scan mode", axi_clk_out));
      end else if (cycle > 8 && cycle > scan_since + 1) begin
        if ($isunknown(axi_clk_out))
          fail("axi_clk_out is unknown");
        else if (axi_clk_out === 1'b1 && last_axi_clk === 1'b1)
          fail("axi_clk_out high for two clk cycles");
        else if (cycle - quiet_since > 8 && axi_clk_out === last_axi_clk)
          fail("axi_clk_out stopped outside a reset of both domains");
      end
      if (axi_clk_out === 1'b1 && last_axi_clk === 1'b0
          && cycle >= axi_fall + AXI_IN_RESET_FROM && cycle <= axi_rise + AXI_IN_RESET_UNTIL)
        axi_edge_in_reset = 1'b1;
      last_axi_clk = axi_clk_out;

      // every AXI register sees an edge in reset
      if (!axi_clk_checked && cycle >= axi_rise + AXI_IN_RESET_UNTIL + 1) begin
        axi_clk_checked = 1'b1;
        if (!axi_edge_in_reset)
          fail($sformatf("no axi_clk_out edge between edges %0d and %0d of the AXI reset",
                         axi_fall + AXI_IN_RESET_FROM, axi_rise + AXI_IN_RESET_UNTIL));
      end

      if (cycle > RUN_LIMIT_CYCLES)
        fatal($sformatf("watchdog: run passed %0d cycles", RUN_LIMIT_CYCLES));
    end
  end

  // ==========================================================================
  // Precoder port
  // ==========================================================================

  initial begin : precoder_ready
    @(posedge clk);
    forever begin
      at_drive();
      if (ready_closed) begin
        pre_ready = (cycle + 1 == ready_open_edge);
      end else if (ready_forced) begin
        pre_ready = (cycle % BACKPRESSURE_PERIOD) >= BACKPRESSURE_STALL;
      end else if (cycle < ready_hold_until) begin
        pre_ready = 1'b0;
      end else if (ready_percent == 0) begin
        pre_ready = 1'b1;
      end else begin
        ready_state = next_random(ready_state);
        pre_ready   = (ready_state % 100) >= ready_percent;
      end
    end
  end

  function automatic int partition_of(input logic [7:0] group);
    return (group + group / 8) % PARTITIONS;
  endfunction

  function automatic bit segment_done();
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = part_next[p]; k < part_count[p]; k++) begin
        if (expect_mem[part_list[p][k]][127:120] == segment)
          return 1'b0;
        if (expect_mem[part_list[p][k]][127:120] > segment)
          break;
      end
    return 1'b1;
  endfunction

  task automatic report_missing();
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = part_next[p]; k < part_count[p]; k++) begin
        if (expect_mem[part_list[p][k]][127:120] == segment) begin
          fail($sformatf("missing vector, segment %0d partition %0d line %0d: %s", segment, p,
                         part_list[p][k] + 1, vector_text(expect_mem[part_list[p][k]][111:0])));
          break;
        end
        if (expect_mem[part_list[p][k]][127:120] > segment)
          break;
      end
  endtask

  // The second vector of a refresh is checked against the first, provided
  // both arrived in order with no core reset between them.
  task automatic check_merge(input int p, input int line);
    int partner;
    int total;
    int between;
    partner = p ^ 4;
    if (pair_second[line] && pair_first[p] == line - 1) begin
      total   = int'(pre_transfers - pair_total_mark[p]);
      between = int'(part_transfers[partner] - pair_partner_mark[p]);
      pairs_checked++;
      if (between > 0)
        pairs_contended++;
      if (between > pair_worst_partner)
        pair_worst_partner = between;
      if (total > pair_worst_total)
        pair_worst_total = total;
      if (between > MERGE_PARTNER_LIMIT)
        fail($sformatf("merge: %0d vectors of partition %0d between the two vectors of a refresh of partition %0d (line %0d), limit %0d",
                       between, partner, p, line + 1, MERGE_PARTNER_LIMIT));
      if (total > MERGE_TOTAL_LIMIT)
        fail($sformatf("merge: %0d vectors between the two vectors of a refresh of partition %0d (line %0d), limit %0d",
                       total, p, line + 1, MERGE_TOTAL_LIMIT));
    end
    pair_first[p]        = line;
    pair_total_mark[p]   = pre_transfers + 1;
    pair_partner_mark[p] = part_transfers[partner];
  endtask

  // Vectors of earlier segments that have not arrived stay acceptable, in
  // their partition's order, until one of the current segment overtakes them.
  task automatic take_vector(input logic [111:0] word, input longint edge_index);
    int     p;
    int     head;
    int     found;
    logic [7:0] group;
    group = word[106:99];
    p     = partition_of(group);
    head  = part_next[p];
    while (head < part_count[p] && expect_mem[part_list[p][head]][127:120] < segment)
      head++;
    found = -1;
    if (head < part_count[p] && expect_mem[part_list[p][head]][127:120] == segment
        && expect_mem[part_list[p][head]][111:0] == word)
      found = head;
    else
      for (int k = part_next[p]; k < head; k++)
        if (expect_mem[part_list[p][k]][111:0] == word) begin
          found = k;
          late_vectors++;
          break;
        end
    if (verbose)
      $display("cycle %0d: vector partition %0d %s", edge_index, p, vector_text(word));
    if (found >= 0) begin
      part_next[p] = found + 1;
      vectors_checked++;
      check_merge(p, part_list[p][found]);
    end else if (head < part_count[p] && expect_mem[part_list[p][head]][127:120] == segment) begin
      fail($sformatf("wrong vector, segment %0d partition %0d line %0d: expected %s, got %s",
                     segment, p, part_list[p][head] + 1,
                     vector_text(expect_mem[part_list[p][head]][111:0]), vector_text(word)));
      part_next[p] = head + 1;
    end else begin
      fail($sformatf("unexpected vector, segment %0d partition %0d: %s", segment, p, vector_text(word)));
    end
    if (found < 0)
      pair_first[p] = -1;
    pre_transfers++;
    part_transfers[p]++;

    if (group_close_symbol[group] >= 0) begin
      if (edge_index - group_close_cycle[group] > max_group_latency)
        max_group_latency = edge_index - group_close_cycle[group];
      symbol_last_vector[group_close_symbol[group]] = edge_index;
    end
  endtask

  initial begin : precoder_monitor
    logic         held;
    logic [111:0] held_data;
    held = 1'b0;
    held_data = '0;
    @(posedge clk);
    forever begin
      at_drive();
      if (cycle >= core_fall && cycle <= core_rise + CORE_OPEN_AFTER + 1) begin
        held = 1'b0;
        for (int p = 0; p < PARTITIONS; p++)
          pair_first[p] = -1;
      end else if (held && (smp_pre_valid !== 1'b1 || smp_pre_data !== held_data)) begin
        fail($sformatf("pre_valid or pre_data changed before pre_ready: held %s, now valid %b %s",
                       vector_text(held_data), smp_pre_valid, vector_text(smp_pre_data)));
      end
      if (smp_pre_valid === 1'b1 && smp_pre_ready === 1'b1)
        last_pre_handshake = cycle;
      if (cycle >= first_core_fall + CORE_CLOSED_FROM && smp_pre_valid === 1'b1 && smp_pre_ready === 1'b1)
        take_vector(smp_pre_data, cycle);
      held      = smp_pre_valid === 1'b1 && smp_pre_ready !== 1'b1;
      held_data = smp_pre_data;
    end
  end

  // ==========================================================================
  // AXI protocol monitor
  // ==========================================================================

  initial begin : axi_monitor
    int     writes_open;
    int     reads_open;
    bit     b_held;
    bit     r_held;
    logic [1:0]  b_held_resp;
    logic [31:0] r_held_data;
    logic [1:0]  r_held_resp;
    bit     aw_hs;
    bit     w_hs;
    bit     b_hs;
    bit     ar_hs;
    bit     r_hs;
    int     edges_in_reset;
    bit     axi_known;
    bit     in_reset;
    longint seen_fall;
    writes_open   = 0;
    reads_open    = 0;
    b_held        = 1'b0;
    r_held        = 1'b0;
    edges_in_reset = 0;
    axi_known     = 1'b0;
    seen_fall     = -1;
    forever begin
      at_axi_drive();
      if (cycle < 1 || smp_cycle != cycle - 1)
        continue;
      aw_hs = smp_awvalid === 1'b1 && smp_awready === 1'b1;
      w_hs  = smp_wvalid  === 1'b1 && smp_wready  === 1'b1;
      b_hs  = smp_bvalid  === 1'b1 && smp_bready  === 1'b1;
      ar_hs = smp_arvalid === 1'b1 && smp_arready === 1'b1;
      r_hs  = smp_rvalid  === 1'b1 && smp_rready  === 1'b1;

      if (seen_fall != axi_fall) begin
        seen_fall      = axi_fall;
        edges_in_reset = 0;
      end

      // closed in reset
      if (cycle >= axi_fall + AXI_CLOSED_FROM && cycle <= axi_rise + AXI_CLOSED_UNTIL) begin
        if (aw_hs || w_hs || ar_hs)
          fail($sformatf("AXI transfer accepted during AXI reset (aw %b w %b ar %b)", aw_hs, w_hs, ar_hs));
        if (edges_in_reset >= 2 && (smp_awready !== 1'b0 || smp_wready !== 1'b0 || smp_arready !== 1'b0))
          fail($sformatf("AXI ready high during AXI reset (aw %b w %b ar %b)",
                         smp_awready, smp_wready, smp_arready));
      end
      if (edges_in_reset >= 2)
        axi_known = 1'b1;
      if (cycle >= axi_fall + AXI_IN_RESET_FROM)
        edges_in_reset++;

      if (axi_known && $isunknown({smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid}))
        fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid));

      // A reset drops whatever is open. Responses may still vanish up to two
      // AXI cycles after the fifth stage, but what is accepted then is kept.
      in_reset = cycle >= axi_fall && cycle <= axi_rise + AXI_IN_RESET_UNTIL + AXI_SAMPLE_CYCLES;
      if (cycle >= axi_fall && cycle <= axi_rise + AXI_IN_RESET_UNTIL) begin
        writes_open = 0;
        reads_open  = 0;
      end
      if (in_reset) begin
        b_held = 1'b0;
        r_held = 1'b0;
      end

      // write channel
      if (b_held && (smp_bvalid !== 1'b1 || smp_bresp !== b_held_resp))
        fail("bvalid or bresp changed before bready");
      if (!in_reset && smp_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write accepted");
      if (smp_bvalid === 1'b1 && smp_bresp !== 2'b00)
        fail($sformatf("bresp %b, expected OKAY", smp_bresp));
      if (aw_hs != w_hs)
        fail($sformatf("write address and data accepted in different cycles (aw %b w %b)", aw_hs, w_hs));
      if ((aw_hs || w_hs) && writes_open != 0)
        fail("write accepted while its previous response is pending");
      if (b_hs && writes_open > 0)
        writes_open--;
      if (aw_hs && w_hs)
        writes_open++;
      b_held      = !in_reset && smp_bvalid === 1'b1 && smp_bready !== 1'b1;
      b_held_resp = smp_bresp;

      // read channel
      if (r_held && (smp_rvalid !== 1'b1 || smp_rdata !== r_held_data || smp_rresp !== r_held_resp))
        fail("rvalid, rdata or rresp changed before rready");
      if (!in_reset && smp_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read accepted");
      if (smp_rvalid === 1'b1 && smp_rresp !== 2'b00)
        fail($sformatf("rresp %b, expected OKAY", smp_rresp));
      if (smp_rvalid === 1'b1 && $isunknown(smp_rdata))
        fail($sformatf("unknown rdata %h", smp_rdata));
      if (r_hs && reads_open > 0)
        reads_open--;
      if (ar_hs)
        reads_open++;
      r_held      = !in_reset && smp_rvalid === 1'b1 && smp_rready !== 1'b1;
      r_held_data = smp_rdata;
      r_held_resp = smp_rresp;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  function automatic logic draw_axi_ready();
    axi_state = next_random(axi_state);
    return axi_state[7:0] >= 8'd64;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    bit aw_done;
    bit w_done;
    int waited;
    at_axi_drive();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = draw_axi_ready();
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    forever begin
      at_axi_drive();
      if (smp_cycle == cycle - 1) begin
        if (smp_bvalid === 1'b1 && s_axi_bready) begin
          if (!(aw_done && w_done))
            fail($sformatf("write response to %h before the write was accepted", address));
          break;
        end
        if (s_axi_awvalid && smp_awready === 1'b1) begin
          aw_done       = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (s_axi_wvalid && smp_wready === 1'b1) begin
          w_done        = 1'b1;
          s_axi_wvalid  = 1'b0;
        end
      end
      s_axi_bready = draw_axi_ready();
      waited++;
      if (waited > AXI_LIMIT_CYCLES)
        fatal($sformatf("write to %h not completed in %0d AXI cycles", address, AXI_LIMIT_CYCLES));
    end
    s_axi_bready  = 1'b0;
    s_axi_awaddr  = ~address;
    s_axi_wdata   = ~data;
    axi_writes++;
  endtask

  // The read is presented at once when now is set, so that it can sit on the
  // port through a reset whose AXI clock is stopped.
  task automatic axi_read(input logic [11:0] address, input bit now, output logic [31:0] data,
                          output longint accepted_at);
    bit ar_done;
    int waited;
    if (!now)
      at_axi_drive();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = draw_axi_ready();
    ar_done     = 1'b0;
    waited      = 0;
    accepted_at = -1;
    data        = '0;
    forever begin
      at_axi_drive();
      if (smp_cycle == cycle - 1) begin
        if (smp_rvalid === 1'b1 && s_axi_rready) begin
          if (!ar_done)
            fail($sformatf("read response from %h before the read was accepted", address));
          data = smp_rdata;
          break;
        end
        if (s_axi_arvalid && smp_arready === 1'b1) begin
          ar_done       = 1'b1;
          accepted_at   = cycle;
          s_axi_arvalid = 1'b0;
        end
      end
      s_axi_rready = draw_axi_ready();
      waited++;
      if (waited > AXI_LIMIT_CYCLES)
        fatal($sformatf("read of %h not completed in %0d AXI cycles", address, AXI_LIMIT_CYCLES));
    end
    s_axi_rready = 1'b0;
    s_axi_araddr = ~address;
    axi_reads++;
  endtask

  // ==========================================================================
  // Decoder driver
  // ==========================================================================

  task automatic tone_present(input logic [167:0] data);
    dec_data  = data;
    dec_valid = 1'b1;
  endtask

  task automatic tone_transfer();
    int     waited;
    logic [7:0] group;
    waited = 0;
    forever begin
      at_drive();
      if (smp_dec_valid === 1'b1 && smp_dec_ready === 1'b1)
        break;
      dec_stall_cycles++;
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        fatal($sformatf("dec_ready low for %0d cycles with a tone waiting", READY_LIMIT_CYCLES));
    end

    // cycle is now the transfer edge
    tones_sent++;
    if (verbose)
      $display("cycle %0d: tone %h", cycle, dec_data);
    group = dec_data[163:156];
    if (figures_open && symbol >= 0 && symbol_first_tone[symbol] < 0)
      symbol_first_tone[symbol] = cycle;
    if (figures_open && dec_data[155:152] == 4'hf) begin
      group_close_cycle[group]  = cycle;
      group_close_symbol[group] = symbol;
    end
    dec_valid = 1'b0;
    dec_data  = ~dec_data;
  endtask

  task automatic tone_gap(input longint transferred, input int gap);
    wait_until(transferred + ((gap > 1) ? gap : 1) - 1);
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic logic [7:0] op_of(input int index);
    return stim_mem[index][199:192];
  endfunction

  task automatic zero_time_event(input logic [255:0] event_word);
    logic [7:0] op;
    int         open_vectors;
    op = event_word[199:192];
    case (op)
      OP_SEGMENT: begin
        open_vectors = 0;
        for (int p = 0; p < PARTITIONS; p++)
          for (int k = part_next[p]; k < part_count[p]; k++)
            if (expect_mem[part_list[p][k]][127:120] == segment)
              open_vectors++;
        if (open_vectors != 0)
          $display("cycle %0d: segment %0d closed with %0d vectors not received", cycle, segment, open_vectors);
        segment++;
      end
      OP_READY: begin
        if (!ready_forced) begin
          ready_percent = event_word[7:0];
          ready_state   = event_word[47:16];
          if (event_word[79:48] != 0)
            ready_hold_until = cycle + longint'(event_word[79:48]);
        end
      end
      OP_MARK: begin
        case (event_word[7:0])
          8'd1: begin
            symbol++;
            if (symbol >= SYMBOLS)
              fatal($sformatf("more than %0d workload symbols", SYMBOLS));
            symbol_first_tone[symbol] = -1;
            symbol_last_vector[symbol] = -1;
          end
          8'd2: begin
            idle_from_ns   = $realtime;
            idle_from_seen = 1'b1;
          end
          8'd3: begin
            idle_to_ns   = $realtime;
            idle_to_seen = 1'b1;
          end
          // Traffic after this mark is checked but counts towards no figure
          8'd4: begin
            figures_open = 1'b0;
            for (int g = 0; g < GROUPS; g++)
              group_close_symbol[g] = -1;
          end
          default: fail($sformatf("unknown mark %0d", event_word[7:0]));
        endcase
      end
      default: fatal($sformatf("event %0d: op %h is not a zero-time event", event_index, op));
    endcase
  endtask

  function automatic bit is_zero_time(input logic [7:0] op);
    return op == OP_SEGMENT || op == OP_READY || op == OP_MARK;
  endfunction

  // A tone that follows a core reset is put on the port while the core is
  // still in reset, so that it is offered in the first cycle the port may
  // open. The block may hold dec_ready low while no tone is offered, so
  // without a tone the bench only waits out the synchronizer.
  task automatic recover_core(output longint transferred, output int gap);
    transferred = -1;
    gap         = 0;
    wait_until(core_fall + CORE_CLOSED_FROM);
    while (is_zero_time(op_of(event_index + 1))) begin
      event_index++;
      zero_time_event(stim_mem[event_index]);
    end
    if (op_of(event_index + 1) == OP_TONE) begin
      event_index++;
      tone_present(stim_mem[event_index][167:0]);
      tone_transfer();
      transferred = cycle;
      gap         = stim_mem[event_index][176 +: TONE_GAP_BITS];
      $display("cycle %0d: first tone after core reset taken %0d cycles after rst_n rose",
               cycle, cycle - core_rise);
    end else begin
      wait_until(core_rise + CORE_OPEN_AFTER + 1);
    end
  endtask

  // A read of MU sits on the port from inside the AXI reset, and must be
  // taken once the reset ends and return the reset value.
  task automatic probe_axi();
    logic [31:0] data;
    longint      accepted_at;
    wait_until(axi_fall + AXI_PROBE_FROM);
    axi_read(ADDR_MU, 1'b1, data, accepted_at);
    if (data !== MU_RESET)
      fail($sformatf("MU read across AXI reset returned %h, expected %h", data, MU_RESET));
    $display("cycle %0d: read offered in AXI reset taken %0d cycles after axi_rst_n rose",
             cycle, accepted_at - axi_rise);
  endtask

  task automatic drive_pins(input bit core, input bit axi, input int low, input int delay,
                            input bit axi_first);
    int core_start;
    int axi_start;
    int span;
    core_start = axi_first ? delay : 0;
    axi_start  = axi_first ? 0 : delay;
    span       = (core_start > axi_start ? core_start : axi_start) + low;
    resets++;
    $display("cycle %0d: reset, core %b axi %b, %0d cycles low, second pin %0d cycles later",
             cycle, core, axi, low, delay);

    for (int k = 0; k <= span; k++) begin
      if (k > 0)
        at_drive();
      if (core && k == core_start) begin
        rst_n     = 1'b0;
        core_fall = cycle + 1;
        core_rise = NEVER;
      end
      if (core && k == core_start + low) begin
        rst_n     = 1'b1;
        core_rise = cycle + 1;
      end
      if (axi && k == axi_start) begin
        axi_rst_n       = 1'b0;
        axi_fall        = cycle + 1;
        axi_rise        = NEVER;
        axi_clk_checked   = 1'b0;
        axi_edge_in_reset = 1'b0;
      end
      if (axi && k == axi_start + low) begin
        axi_rst_n = 1'b1;
        axi_rise  = cycle + 1;
      end
    end
  endtask

  task automatic recover(input bit core, input bit axi);
    longint transferred;
    int     gap;
    transferred = -1;
    gap         = 0;
    fork
      begin
        if (core)
          recover_core(transferred, gap);
      end
      begin
        if (axi)
          probe_axi();
      end
    join
    if (axi && !core)
      wait_until(axi_rise + AXI_SETTLE_CYCLES);
    if (transferred >= 0)
      tone_gap(transferred, gap);
  endtask

  // The reads that follow a core reset with bit 17 set are made one at a
  // time while its pin is low, and each AR handshake must come before the
  // pin rises.
  task automatic reads_in_reset(input longint from_edge);
    logic [31:0] data;
    longint      accepted_at;
    longint      first_accepted;
    longint      last_accepted;
    int          reads;
    reads          = 0;
    first_accepted = -1;
    last_accepted  = -1;
    wait_until(from_edge);
    while (op_of(event_index + 1) == OP_AXI_READ) begin
      event_index++;
      read_event(stim_mem[event_index], data, accepted_at);
      reads++;
      if (first_accepted < 0)
        first_accepted = accepted_at;
      last_accepted = accepted_at;
      if (accepted_at < 0 || accepted_at >= core_rise)
        fail($sformatf("read of %h in core reset accepted at edge %0d, rst_n fell at %0d and rose at %0d",
                       stim_mem[event_index][11:0], accepted_at, core_fall, core_rise));
    end
    if (reads == 0)
      fail("core reset with reads in it, but no read follows");
    $display("cycle %0d: %0d reads in core reset, AR handshakes from edge %0d to edge %0d after rst_n fell",
             cycle, reads, first_accepted - core_fall, last_accepted - core_fall);
  endtask

  // A core reset alone with a vector taken at the precoder port at one
  // chosen edge of it. The reads that follow in the case check that the
  // reset cleared the event of that vector.
  task automatic reset_at_vector(input int low, input int vector_edge);
    int waited;
    if (vector_edge < RESET_VECTOR_EDGE_MIN || vector_edge > RESET_VECTOR_EDGE_MAX)
      fatal($sformatf("vector at edge %0d of a core reset, edges %0d to %0d allowed", vector_edge,
                      RESET_VECTOR_EDGE_MIN, RESET_VECTOR_EDGE_MAX));
    ready_open_edge = NEVER;
    ready_closed    = 1'b1;
    repeat (2) at_drive();
    waited = 0;
    while (!(smp_cycle == cycle - 1 && smp_pre_valid === 1'b1 && smp_pre_ready === 1'b0)) begin
      at_drive();
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        fatal($sformatf("no vector waited at the precoder port within %0d cycles", READY_LIMIT_CYCLES));
    end
    last_pre_handshake = -1;
    ready_open_edge    = cycle + 1 + vector_edge;
    drive_pins(1'b1, 1'b0, low, 0, 1'b0);
    wait_until(ready_open_edge + 1);
    if (last_pre_handshake != ready_open_edge)
      fail($sformatf("vector due at the precoder port at edge %0d of the core reset (edge %0d), last taken at edge %0d",
                     vector_edge, ready_open_edge, last_pre_handshake));
    else
      $display("cycle %0d: vector taken at edge %0d of a core reset", cycle, vector_edge);
    recover(1'b1, 1'b0);
    ready_closed = 1'b0;
  endtask

  task automatic apply_reset(input logic [167:0] payload, input int low_arg);
    bit     core;
    bit     axi;
    int     low;
    longint reads_from;
    core = payload[0];
    axi  = payload[1];
    low  = (low_arg == 0) ? RESET_MIN_CYCLES : low_arg;
    if (payload[18]) begin
      if (!core || axi || payload[17])
        fatal("a vector at a reset edge needs a core reset alone, with no reads in it");
      reset_at_vector(low, int'(payload[23:20]));
      return;
    end
    if (payload[17]) begin
      if (!core || axi)
        fatal("reads in reset need a core reset alone");
      reads_from = cycle + 1 + READS_IN_RESET_FROM;
      fork
        drive_pins(core, axi, low, 0, 1'b0);
        reads_in_reset(reads_from);
      join
    end else begin
      drive_pins(core, axi, low, (core && axi) ? int'(payload[15:8]) : 0, payload[16]);
    end
    recover(core, axi);
  endtask

  // ==========================================================================
  // Own sequence: resets across an AXI write, and read/write collisions
  // ==========================================================================

  // Gives the write up once an AXI reset has reached the domain, since the
  // reset may drop it or its response.
  task automatic axi_write_try(input logic [11:0] address, input logic [31:0] data, output bit done);
    longint started;
    int     waited;
    at_axi_drive();
    started       = cycle;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    done          = 1'b0;
    waited        = 0;
    forever begin
      at_axi_drive();
      if (smp_cycle == cycle - 1) begin
        if (smp_bvalid === 1'b1) begin
          done = 1'b1;
          break;
        end
        if (s_axi_awvalid && smp_awready === 1'b1)
          s_axi_awvalid = 1'b0;
        if (s_axi_wvalid && smp_wready === 1'b1)
          s_axi_wvalid = 1'b0;
      end
      if (axi_fall > started && cycle >= axi_fall + AXI_IN_RESET_FROM)
        break;
      waited++;
      if (waited > AXI_LIMIT_CYCLES)
        fatal($sformatf("write to %h not completed in %0d AXI cycles", address, AXI_LIMIT_CYCLES));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_writes++;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    longint      accepted_at;
    axi_read(address, 1'b0, data, accepted_at);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic run_reset_phase();
    logic [31:0] value;
    bit          done;
    bit          core;
    bit          axi;
    int          dropped;
    string       what;
    logic [167:0] tone;
    tone    = '0;
    dropped = 0;

    // resets of each kind at every cycle of a write to MU
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        core  = kind != 1;
        axi   = kind != 0;
        value = 32'h0000_0080 + 8 * kind + offset;
        what  = $sformatf("reset core %b axi %b at cycle %0d of a write", core, axi, offset);
        fork
          axi_write_try(ADDR_MU, value, done);
          begin
            at_axi_drive();
            repeat (offset) at_drive();
            drive_pins(core, axi, RESET_MIN_CYCLES, 0, 1'b0);
          end
        join
        recover(core, axi);
        if (!axi && !done)
          fail({what, ": write not completed"});
        expect_register(ADDR_MU, axi ? MU_RESET : value, what);
        expect_register(ADDR_CTRL, 32'h0, what);
        if (core) begin
          dropped = 0;
          expect_register(ADDR_DROPPED, 32'h0, what);
        end

        // a tone while the enable is low is taken and counted as dropped
        tone[163:152] = 12'(16 * offset + kind);
        at_drive();
        tone_present(tone);
        tone_transfer();
        dropped++;
        repeat (20) at_drive();
        expect_register(ADDR_DROPPED, dropped, what);
        expect_register(ADDR_TONES, 32'h0, what);
      end

    // read and write of one address presented d AXI cycles apart
    for (int d = 0; d < 4; d++)
      axi_collide(d);
    if (collisions == 0)
      $display("note: no read and write of one address were accepted in one cycle");

    // a second write waiting behind an untaken response
    for (int hold = 0; hold < 4; hold++)
      axi_write_behind(ADDR_MU, 32'h0000_0031 + hold, 32'h0000_00c4 + hold, hold);

    // register access in scan mode with scan_en low
    scan_access();
  endtask

  // AXI4-Lite lets the master present the next write before it takes the
  // previous response, so the slave must hold it off until bready.
  task automatic axi_write_behind(input logic [11:0] address, input logic [31:0] first,
                                  input logic [31:0] second, input int hold);
    bit first_taken;
    bit response_taken;
    bit second_taken;
    int waited;
    at_axi_drive();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = first;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    first_taken    = 1'b0;
    response_taken = 1'b0;
    second_taken   = 1'b0;
    waited         = 0;
    while (!second_taken) begin
      at_axi_drive();
      waited++;
      if (waited > AXI_LIMIT_CYCLES)
        fatal($sformatf("write behind a held response to %h not completed", address));
      if (smp_cycle != cycle - 1)
        continue;
      if (smp_awvalid === 1'b1 && smp_awready === 1'b1) begin
        if (!first_taken) begin
          first_taken  = 1'b1;
          s_axi_wdata  = second;
          waited       = 0;
        end else begin
          if (!response_taken)
            fail($sformatf("second write to %h accepted before the first response was taken", address));
          second_taken = 1'b1;
        end
      end
      if (smp_bvalid === 1'b1 && smp_bready === 1'b1)
        response_taken = 1'b1;
      if (first_taken && !response_taken && smp_bvalid === 1'b1 && waited > hold)
        s_axi_bready = 1'b1;
      if (response_taken)
        s_axi_bready = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // second response
    waited = 0;
    s_axi_bready = 1'b1;
    do begin
      at_axi_drive();
      waited++;
      if (waited > AXI_LIMIT_CYCLES)
        fatal($sformatf("second write to %h got no response", address));
    end while (!(smp_cycle == cycle - 1 && smp_bvalid === 1'b1 && smp_bready === 1'b1));
    s_axi_bready = 1'b0;
    axi_writes += 2;
    expect_register(address, second, "second write behind a held response");
  endtask

  // In scan mode the AXI domain runs on clk, so the master follows
  // axi_clk_out at the full rate. Core-domain registers are left out,
  // because their copy is taken on the divided clock.
  task automatic scan_access();
    logic [31:0] data;
    longint      accepted_at;
    logic [31:0] words [4];
    repeat (4) at_drive();
    scan_en   = 1'b0;
    scan_mode = 1'b1;
    repeat (4) at_drive();
    for (int k = 0; k < 8; k++) begin
      if (axi_clk_out !== 1'b1)
        fail($sformatf("axi_clk_out is %b with clk high in scan mode", axi_clk_out));
      at_drive();
    end

    axi_write(ADDR_MU, 32'h0000_005c, 4'hf);
    expect_register(ADDR_MU, 32'h0000_005c, "MU in scan mode");
    for (int k = 0; k < 4; k++) begin
      words[k] = {4'h0, 12'(16 * k + 3), 4'h0, 12'(-64 * k - 5)};
      axi_write(12'h100 + 12'(16 * 6 + 4 * k), words[k], 4'hf);
    end
    for (int k = 0; k < 4; k++)
      expect_register(12'h100 + 12'(16 * 6 + 4 * k), words[k], "calibration in scan mode");
    axi_write(ADDR_MU, 32'h0000_0041, 4'b0001);
    axi_read(ADDR_MU, 1'b0, data, accepted_at);
    if (data !== 32'h0000_0041)
      fail($sformatf("MU reads %h in scan mode, expected 00000041", data));

    at_drive();
    scan_mode = 1'b0;
    repeat (AXI_SETTLE_CYCLES) at_drive();
    expect_register(ADDR_MU, 32'h0000_0041, "MU after scan mode");
  endtask

  task automatic axi_collide(input int read_delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint      accepted_at;
    longint      write_edge;
    longint      read_edge;
    bit          b_done;
    bit          r_done;
    int          k;
    axi_read(ADDR_MU, 1'b0, old_value, accepted_at);
    new_value = {24'h0, old_value[7:0] ^ 8'h5a};

    at_axi_drive();
    s_axi_awaddr  = ADDR_MU;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = new_value;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    write_edge = -1;
    read_edge  = -1;
    b_done     = 1'b0;
    r_done     = 1'b0;
    data       = '0;
    k          = 0;
    while (!(b_done && r_done)) begin
      if (k == read_delay) begin
        s_axi_araddr  = ADDR_MU;
        s_axi_arvalid = 1'b1;
      end
      at_axi_drive();
      k++;
      if (k > AXI_LIMIT_CYCLES)
        fatal("read and write of MU not completed");
      if (smp_cycle != cycle - 1)
        continue;
      if (smp_bvalid === 1'b1 && write_edge >= 0) begin
        b_done       = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (smp_rvalid === 1'b1 && read_edge >= 0) begin
        r_done       = 1'b1;
        data         = smp_rdata;
        s_axi_rready = 1'b0;
      end
      if (s_axi_awvalid && smp_awready === 1'b1) begin
        write_edge    = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (s_axi_arvalid && smp_arready === 1'b1) begin
        read_edge     = cycle;
        s_axi_arvalid = 1'b0;
      end
    end
    axi_writes++;
    axi_reads++;
    if (read_edge == write_edge)
      collisions++;
    if (read_edge <= write_edge && data !== old_value)
      fail($sformatf("read of MU accepted %0d cycles before its write returned %h, expected %h",
                     write_edge - read_edge, data, old_value));
    $display("cycle %0d: MU read %0d cycles after its write was accepted returned %h (before %h, after %h)",
             cycle, read_edge - write_edge, data, old_value, new_value);
    expect_register(ADDR_MU, new_value, "MU after collision");
  endtask

  // ==========================================================================
  // Own sequence: counter reads timed against a tone
  // ==========================================================================

  // A lone last tone, with no station, opens and closes its group at once.
  // It is taken offset edges before the AR handshake of a read of the
  // counter, which must hold the tone exactly when the offset reaches the
  // counter's update edge.
  task automatic snapshot_read(input logic [11:0] address, input int update_edges, input int offset,
                               input logic [7:0] group);
    logic [31:0]  base;
    logic [31:0]  data;
    logic [31:0]  expected;
    logic [167:0] tone;
    longint       accepted_at;
    longint       start;
    longint       handshake;
    longint       distance;
    axi_read(address, 1'b0, base, accepted_at);
    repeat (20) at_drive();
    tone          = '0;
    tone[163:152] = {group, 4'hf};

    at_axi_drive();
    start = cycle;
    fork
      begin
        repeat (SNAPSHOT_LEAD_AXI - 2) at_axi_drive();
        axi_read(address, 1'b0, data, accepted_at);
      end
      begin
        wait_until(start + 2 * SNAPSHOT_LEAD_AXI - offset - 2);
        tone_present(tone);
        tone_transfer();
        handshake = cycle;
      end
    join

    distance = accepted_at - handshake;
    expected = base + ((distance >= update_edges) ? 1 : 0);
    snapshot_reads++;
    if (distance == update_edges - 1 || distance == update_edges)
      snapshot_edges_seen++;
    if (data !== expected)
      fail($sformatf("snapshot: register %h read with its AR handshake %0d edges after a tone returned %h, expected %h",
                     address, distance, data, expected));
    $display("cycle %0d: register %h read %0d edges after a tone returned %h (before %h)",
             cycle, address, distance, data, base);
  endtask

  task automatic run_snapshot_phase();
    int reads;
    axi_write(ADDR_CTRL, 32'h1, 4'hf);
    reads = 0;
    for (int offset = -2; offset <= 1; offset++) begin
      snapshot_read(ADDR_TONES, TONES_UPDATE_EDGES, TONES_UPDATE_EDGES + offset, 8'(160 + reads));
      reads++;
      snapshot_read(ADDR_GROUPS, GROUPS_UPDATE_EDGES, GROUPS_UPDATE_EDGES + offset, 8'(160 + reads));
      reads++;
    end
  endtask

  // ==========================================================================
  // Writes timed against tones
  // ==========================================================================

  // A write event with a nonzero argument is played together with the tone
  // events that follow it, their number in bits 7:0. Its AW/W handshake
  // falls lead edges (bits 15:8, signed) before the transfer of the last of
  // those tones. The tones keep their own gaps, and the first is held back
  // until the handshake lands on an AXI clock edge.
  task automatic timed_write(input logic [255:0] event_word);
    int     count;
    int     lead;
    int     span;
    int     gap;
    int     waited;
    longint axi_edge;
    longint first;
    longint handshake;
    longint accepted;
    longint due;
    longint transferred;
    count = event_word[183:176];
    lead  = int'($signed(event_word[191:184]));
    span  = 0;
    for (int j = 1; j <= count; j++) begin
      if (op_of(event_index + j) != OP_TONE)
        fatal($sformatf("event %0d: timed write without its %0d tones", event_index, count));
      gap = stim_mem[event_index + j][176 +: TONE_GAP_BITS];
      if (j < count)
        span += (gap > 1) ? gap : 1;
    end

    // first tone and handshake on the AXI clock's phase
    at_axi_drive();
    axi_edge = cycle;
    first    = cycle + TIMED_TONE_EDGES;
    while (first + span - lead < axi_edge + TIMED_WRITE_EDGES
           || (first + span - lead - axi_edge) % 2 != 0)
      first++;
    handshake   = first + span - lead;
    accepted    = -1;
    transferred = -1;

    fork
      begin
        wait_until(handshake - TIMED_WRITE_EDGES);
        s_axi_awaddr  = event_word[11:0];
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = event_word[63:32];
        s_axi_wstrb   = event_word[67:64];
        s_axi_wvalid  = 1'b1;
        s_axi_bready  = 1'b1;
        waited        = 0;
        forever begin
          at_axi_drive();
          if (smp_cycle == cycle - 1) begin
            if (smp_bvalid === 1'b1 && accepted >= 0)
              break;
            if (s_axi_awvalid && smp_awready === 1'b1) begin
              accepted      = cycle;
              s_axi_awvalid = 1'b0;
            end
            if (s_axi_wvalid && smp_wready === 1'b1)
              s_axi_wvalid = 1'b0;
          end
          waited++;
          if (waited > AXI_LIMIT_CYCLES)
            fatal($sformatf("timed write to %h not completed in %0d AXI cycles", event_word[11:0],
                            AXI_LIMIT_CYCLES));
        end
        s_axi_bready = 1'b0;
        s_axi_awaddr = ~event_word[11:0];
        s_axi_wdata  = ~event_word[63:32];
        axi_writes++;
      end
      begin
        wait_until(first - TIMED_TONE_EDGES);
        due = first;
        for (int j = 1; j <= count; j++) begin
          event_index++;
          tone_present(stim_mem[event_index][167:0]);
          tone_transfer();
          transferred = cycle;
          if (transferred != due)
            fail($sformatf("tone %0d of a timed write transferred at edge %0d, due at %0d", j,
                           transferred, due));
          gap = stim_mem[event_index][176 +: TONE_GAP_BITS];
          due = transferred + ((gap > 1) ? gap : 1);
          if (j < count)
            tone_gap(transferred, gap);
        end
      end
    join

    if (accepted != handshake || transferred - accepted != lead)
      fail($sformatf("timed write to %h accepted at edge %0d and its last tone taken at %0d, wanted %0d and %0d",
                     event_word[11:0], accepted, transferred, handshake, handshake + lead));
    if (verbose)
      $display("cycle %0d: write to %h accepted at edge %0d, its last tone taken %0d edges later", cycle,
               event_word[11:0], accepted, lead);
    tone_gap(transferred, gap);
  endtask

  task automatic read_event(input logic [255:0] event_word, output logic [31:0] data,
                            output longint accepted_at);
    logic [31:0] mask;
    axi_read(event_word[11:0], 1'b0, data, accepted_at);
    mask = event_word[127:96];
    if ((data & mask) !== (event_word[63:32] & mask))
      fail($sformatf("read of %h returned %h, expected %h under mask %h",
                     event_word[11:0], data, event_word[63:32], mask));
  endtask

  task automatic run_event(input logic [255:0] event_word);
    logic [7:0]   op;
    logic [15:0]  arg;
    logic [167:0] payload;
    logic [31:0]  data;
    longint       accepted_at;
    int           waited;
    op      = event_word[199:192];
    arg     = event_word[191:176];
    payload = event_word[167:0];
    case (op)
      OP_TONE: begin
        tone_present(payload);
        tone_transfer();
        tone_gap(cycle, arg[TONE_GAP_BITS-1:0]);
      end
      OP_AXI_WRITE: begin
        if (arg != 0)
          timed_write(event_word);
        else
          axi_write(payload[11:0], payload[63:32], payload[67:64]);
      end
      OP_AXI_READ: begin
        read_event(event_word, data, accepted_at);
      end
      OP_WAIT_IDLE: begin
        waited = 0;
        while (!segment_done()) begin
          at_drive();
          waited++;
          if (waited > IDLE_LIMIT_CYCLES) begin
            report_missing();
            fatal($sformatf("vectors of segment %0d still missing after %0d cycles", segment, waited));
          end
        end
        repeat (arg) at_drive();
      end
      OP_WAIT: begin
        repeat (arg) at_drive();
      end
      OP_RESET: begin
        apply_reset(payload, arg);
      end
      default: begin
        zero_time_event(event_word);
      end
    endcase
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic clear_case();
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = {56'd0, 8'hff, 192'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i]  = '1;
      pair_second[i] = 1'b0;
    end
    pairs_expected = 0;
    for (int q = 0; q < PARTITIONS; q++) begin
      part_count[q] = 0;
      part_next[q]  = 0;
    end
    expect_count = 0;
  endtask

  task automatic load_case();
    string stim_file;
    string expect_file;
    int    p;
    stim_file   = {"tests/cases/", file_name, ".stim"};
    expect_file = {"tests/cases/", file_name, ".expect"};
    clear_case();
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);

    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count] !== '1)
      expect_count++;
    for (int q = 0; q < PARTITIONS; q++) begin
      part_count[q] = 0;
      part_next[q]  = 0;
    end
    for (int i = 0; i < expect_count; i++) begin
      if (i > 0 && expect_mem[i][127:120] < expect_mem[i-1][127:120])
        fatal($sformatf("%s line %0d: segment goes back", expect_file, i + 1));
      p = partition_of(expect_mem[i][106:99]);
      part_list[p][part_count[p]] = i;
      part_count[p]++;
    end
    if (op_of(0) == 8'hff)
      fatal($sformatf("%s is missing or empty", stim_file));

    // vectors of each refresh, in the order of the expect file
    begin
      int line;
      int count;
      line = 0;
      for (int i = 0; i < STIM_DEPTH && op_of(i) != OP_END && op_of(i) != 8'hff; i++)
        if (op_of(i) == OP_TONE) begin
          count = stim_mem[i][191:176] >> TONE_GAP_BITS;
          if (count == 2) begin
            pair_second[line + 1] = 1'b1;
            pairs_expected++;
          end
          line += count;
        end
      if (line != expect_count)
        fatal($sformatf("%s names %0d vectors, %s holds %0d", stim_file, line, expect_file, expect_count));
    end
    $display("case %s: %0d expected vectors", case_name, expect_count);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int     init_low;
    longint run_start;
    logic [255:0] event_word;

    // Design assertions wait for the first reset, because a random start
    // state before it is no state that the design can reach.
    $assertoff;

    // quiet inputs and bench state
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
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
    pre_ready     = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    errors             = 0;
    core_fall          = 1;
    core_rise          = NEVER;
    axi_fall           = 1;
    axi_rise           = NEVER;
    first_core_fall    = 1;
    axi_edge_in_reset  = 1'b0;
    axi_clk_checked    = 1'b0;
    segment            = 0;
    event_index        = 0;
    smp_cycle          = -1;
    ready_percent      = 0;
    ready_hold_until   = 0;
    ready_closed       = 1'b0;
    ready_open_edge    = NEVER;
    last_pre_handshake = -1;
    ready_state        = 32'h1;
    axi_state          = 32'h2545_f491;
    symbol             = -1;
    figures_open       = 1'b1;
    max_group_latency  = 0;
    idle_from_seen     = 1'b0;
    idle_to_seen       = 1'b0;
    idle_from_ns       = 0.0;
    idle_to_ns         = 0.0;
    tones_sent         = 0;
    vectors_checked    = 0;
    late_vectors       = 0;
    dec_stall_cycles   = 0;
    axi_writes         = 0;
    axi_reads          = 0;
    resets             = 0;
    collisions         = 0;
    pre_transfers      = 0;
    pairs_checked      = 0;
    pairs_contended    = 0;
    pair_worst_partner = 0;
    pair_worst_total   = 0;
    snapshot_reads     = 0;
    snapshot_edges_seen = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      part_transfers[p]    = 0;
      pair_first[p]        = -1;
      pair_total_mark[p]   = 0;
      pair_partner_mark[p] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_close_cycle[g]  = 0;
      group_close_symbol[g] = -1;
    end
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_first_tone[s]  = -1;
      symbol_last_vector[s] = -1;
    end

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", case_name)) begin
      case_name = "none";
      fatal("no +test=<case> given");
    end
    // Own runs: reset_phase needs no case files, and backpressure plays the
    // workload with the precoder port stalled in long bursts, which delays
    // vectors but changes none of them.
    file_name    = case_name;
    ready_forced = 1'b0;
    if (case_name == "backpressure") begin
      file_name    = "workload";
      ready_forced = 1'b1;
    end
    if (case_name == "reset_phase")
      clear_case();
    else
      load_case();

    // The random-start run uses the minimum reset, every other run a longer one.
    init_low = (case_name == "reset_both") ? RESET_MIN_CYCLES : INIT_RESET_CYCLES;
    wait_until(init_low);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = cycle + 1;
    axi_rise  = cycle + 1;
    wait_until(core_rise + CORE_OPEN_AFTER + 1);
    $asserton;
    run_start = cycle;

    // events
    if (case_name == "reset_phase")
      run_reset_phase();
    else forever begin
      event_word = stim_mem[event_index];
      if (op_of(event_index) == OP_END)
        break;
      if (op_of(event_index) == 8'hff)
        fatal($sformatf("stimulus ends at event %0d without END", event_index));
      run_event(event_word);
      event_index++;
      if (event_index >= STIM_DEPTH)
        fatal("stimulus has no END");
    end

    // drain
    begin : drain
      int waited;
      waited = 0;
      while (!segment_done()) begin
        at_drive();
        waited++;
        if (waited > IDLE_LIMIT_CYCLES) begin
          report_missing();
          fatal($sformatf("vectors of segment %0d still missing at END", segment));
        end
      end
    end
    if (case_name == "axi") begin
      run_snapshot_phase();
      $display("snapshot: %0d timed reads, %0d at the update edge or one before", snapshot_reads,
               snapshot_edges_seen);
      if (snapshot_edges_seen < 4)
        fail($sformatf("snapshot: %0d of 4 reads at the update edges of TONES and GROUPS", snapshot_edges_seen));
    end
    repeat (END_DRAIN_CYCLES) at_drive();

    // merge
    $display("merge: %0d of %0d vector pairs checked, %0d with partner vectors between, worst %0d from the partner (limit %0d) and %0d in all (limit %0d)",
             pairs_checked, pairs_expected, pairs_contended, pair_worst_partner, MERGE_PARTNER_LIMIT,
             pair_worst_total, MERGE_TOTAL_LIMIT);
    if (pairs_expected > 0 && pairs_checked == 0)
      fail("merge: no pair of vectors checked");
    if ((case_name == "random" || case_name == "backpressure") && pairs_contended == 0)
      fail("merge: the partner partition never sent between the two vectors of a refresh");
    if (expect_count > 0 && expect_mem[expect_count-1][127:120] > segment)
      fail($sformatf("expected vectors of segment %0d lie beyond the last segment %0d of the stimulus",
                     expect_mem[expect_count-1][127:120], segment));

    // figures
    if (symbol >= 0 && !ready_forced) begin
      longint span;
      longint longest;
      longest = 0;
      for (int s = 0; s <= symbol; s++) begin
        if (symbol_first_tone[s] < 0 || symbol_last_vector[s] < 0)
          fail($sformatf("symbol %0d has no tone or no vector", s));
        span = symbol_last_vector[s] - symbol_first_tone[s];
        if (span > longest)
          longest = span;
      end
      $display("FIGURE symbol_cycles %0d", longest);
      $display("FIGURE group_latency_cycles %0d", max_group_latency);
    end
    if (idle_from_seen && !ready_forced)
      $display("FIGURE idle_from_ns %0d", longint'(idle_from_ns));
    if (idle_to_seen && !ready_forced)
      $display("FIGURE idle_to_ns %0d", longint'(idle_to_ns));

    $display("case %s: %0d events, %0d tones, %0d vectors checked (%0d from closed segments), %0d resets, %0d AXI writes, %0d AXI reads, %0d dec stall cycles, %0d cycles",
             case_name, event_index, tones_sent, vectors_checked, late_vectors, resets, axi_writes,
             axi_reads, dec_stall_cycles, cycle - run_start);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
