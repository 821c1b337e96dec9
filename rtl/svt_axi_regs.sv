// ============================================================================
// svt_axi_regs.sv  AXI4-Lite registers and event counters
// ============================================================================

module svt_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        clk,
  input  logic        count_clk,
  input  logic        core_rst_n,
  input  logic        axi_falling,

  // ---------------------------------------------------------------- AXI4-Lite

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // ---------------------------------------------------------------- configuration

  output logic        cfg_enable,
  output logic [7:0]  cfg_mu,
  output logic        cfg_flush_next,
  output logic        cfg_flush,
  output logic [7:0]  cfg_flush_mask,

  // ---------------------------------------------------------------- calibration

  output logic        cal_write,
  output logic [3:0]  cal_segment,
  output logic [1:0]  cal_antenna,
  output logic [31:0] cal_data,
  output logic [3:0]  cal_strobe,
  output logic [3:0]  cal_read_segment,
  output logic [1:0]  cal_read_antenna,
  input  logic [31:0] cal_read_data,

  // ---------------------------------------------------------------- events

  input  logic        ev_tone_sent,
  input  logic        ev_tone_dropped,
  input  logic        ev_vector_sent,
  input  logic [7:0]  ev_group,
  input  logic [7:0]  ev_drop,
  input  logic [7:0]  ev_conflict,
  input  logic [7:0]  ev_abort,
  input  logic [7:0]  ev_floor,
  input  logic        core_busy,
  input  logic        core_activity,
  output logic        count_activity
);

  // ---------------------------------------------------------------- addresses

  localparam logic [9:0] ADDR_CTRL      = 10'h000;
  localparam logic [9:0] ADDR_MU        = 10'h001;
  localparam logic [9:0] ADDR_FLUSH     = 10'h002;
  localparam logic [9:0] ADDR_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_TONES     = 10'h004;
  localparam logic [9:0] ADDR_GROUPS    = 10'h005;
  localparam logic [9:0] ADDR_VECTORS   = 10'h006;
  localparam logic [9:0] ADDR_DROPPED   = 10'h007;
  localparam logic [9:0] ADDR_CONFLICTS = 10'h008;
  localparam logic [9:0] ADDR_ABORTS    = 10'h009;
  localparam logic [9:0] ADDR_FLOORS    = 10'h00A;

  localparam logic [7:0] MU_RESET       = 8'h40;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // ---------------------------------------------------------------- write channel

  // Both readies rise together for one cycle once address and data are both
  // valid, so the two are always accepted in the same cycle. The write takes
  // effect one cycle later, so a read accepted with it sees the old value.
  logic        write_ready;
  logic        write_fire;
  logic        write_pending;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign write_fire    = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_pending & ~s_axi_bvalid
                   & s_axi_awvalid & s_axi_wvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else if (write_fire) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata;
      write_strobe  <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_pending) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- registers

  logic write_low_byte;

  assign write_low_byte = write_pending & write_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      cfg_enable <= 1'b0;
    end else if (write_low_byte && write_address == ADDR_CTRL) begin
      cfg_enable <= write_data[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      cfg_mu <= MU_RESET;
    end else if (write_low_byte && write_address == ADDR_MU) begin
      cfg_mu <= write_data[7:0];
    end
  end

  logic flush_request;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      cfg_flush_mask <= 8'd0;
    end else if (write_low_byte && write_address == ADDR_FLUSH) begin
      cfg_flush_mask <= write_data[7:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= write_low_byte & (write_address == ADDR_FLUSH);
    end
  end

  // ---------------------------------------------------------------- calibration port

  assign cal_write   = write_pending & (write_address[9:6] == 4'h1);
  assign cal_segment = write_address[5:2];
  assign cal_antenna = write_address[1:0];
  assign cal_data    = write_data;
  assign cal_strobe  = write_strobe;

  // ---------------------------------------------------------------- flush pulse

  // flush_request lasts one AXI cycle, two core cycles. These two flops run
  // on the free-running clock so that a flush reaches idle partitions, whose
  // gates open on cfg_flush_next.
  logic flush_seen;

  assign cfg_flush_next = flush_request & ~flush_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_seen <= 1'b0;
      cfg_flush  <= 1'b0;
    end else begin
      flush_seen <= flush_request;
      cfg_flush  <= cfg_flush_next;
    end
  end

  // ---------------------------------------------------------------- counters

  logic        tone_sent;
  logic        tone_dropped;
  logic        vector_sent;
  logic [7:0]  group_events;
  logic [7:0]  drop_events;
  logic [7:0]  conflict_events;
  logic [7:0]  abort_events;
  logic [7:0]  floor_events;
  logic        events_incoming;

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      tone_sent       <= 1'b0;
      tone_dropped    <= 1'b0;
      vector_sent     <= 1'b0;
      group_events    <= 8'd0;
      drop_events     <= 8'd0;
      conflict_events <= 8'd0;
      abort_events    <= 8'd0;
      floor_events    <= 8'd0;
    end else begin
      tone_sent       <= ev_tone_sent;
      tone_dropped    <= ev_tone_dropped;
      vector_sent     <= ev_vector_sent;
      group_events    <= ev_group;
      drop_events     <= ev_drop;
      conflict_events <= ev_conflict;
      abort_events    <= ev_abort;
      floor_events    <= ev_floor;
    end
  end

  // Every event pulse needs the edge after it, which clears its register
  assign events_incoming = ev_tone_sent | ev_tone_dropped | ev_vector_sent | |ev_group
                         | |ev_drop | |ev_conflict | |ev_abort | |ev_floor;

  assign count_activity = core_activity | events_incoming;

  logic [31:0] tones_count;
  logic [31:0] groups_count;
  logic [31:0] vectors_count;
  logic [31:0] dropped_count;
  logic [31:0] conflicts_count;
  logic [31:0] aborts_count;
  logic [31:0] floors_count;

  svt_event_counter #(.EVENTS(1)) u_tones (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (tone_sent),
    .count  (tones_count)
  );

  svt_event_counter #(.EVENTS(8)) u_groups (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (group_events),
    .count  (groups_count)
  );

  svt_event_counter #(.EVENTS(1)) u_vectors (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (vector_sent),
    .count  (vectors_count)
  );

  svt_event_counter #(.EVENTS(9)) u_dropped (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events ({tone_dropped, drop_events}),
    .count  (dropped_count)
  );

  svt_event_counter #(.EVENTS(8)) u_conflicts (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (conflict_events),
    .count  (conflicts_count)
  );

  svt_event_counter #(.EVENTS(8)) u_aborts (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (abort_events),
    .count  (aborts_count)
  );

  svt_event_counter #(.EVENTS(8)) u_floors (
    .clk    (count_clk),
    .rst_n  (core_rst_n),
    .events (floor_events),
    .count  (floors_count)
  );

  // ---------------------------------------------------------------- read channel

  logic       read_pending;
  logic [9:0] read_address;
  logic       read_fire;

  assign read_fire        = s_axi_arvalid & s_axi_arready;
  assign cal_read_segment = read_address[5:2];
  assign cal_read_antenna = read_address[1:0];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
    end else if (read_fire) begin
      s_axi_arready <= 1'b0;
    end else if (!read_pending && (!s_axi_rvalid || s_axi_rready)) begin
      s_axi_arready <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_address <= '0;
    end else if (read_fire) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Core-domain words are copied on the clk edge where axi_clk falls and
  // read from the copy, so no core register is sampled on the edge that
  // changes it. Counters and status read as zero while the core is in reset.
  logic [31:0] core_word;
  logic [31:0] core_snapshot;
  logic [31:0] read_word;

  always_comb begin
    case (read_address)
      ADDR_STATUS:    core_word = {30'd0, ~core_rst_n, core_busy};
      ADDR_TONES:     core_word = tones_count;
      ADDR_GROUPS:    core_word = groups_count;
      ADDR_VECTORS:   core_word = vectors_count;
      ADDR_DROPPED:   core_word = dropped_count;
      ADDR_CONFLICTS: core_word = conflicts_count;
      ADDR_ABORTS:    core_word = aborts_count;
      ADDR_FLOORS:    core_word = floors_count;
      default:        core_word = 32'd0;
    endcase
  end

  // While the core is in reset only STATUS carries a one, its reset bit;
  // every other core-domain address reads as zero.
  logic [31:0] core_reset_word;
  assign core_reset_word = (read_address == ADDR_STATUS) ? {30'd0, 2'b10} : 32'd0;

  // Free-running clock, so a read reaches the copy while the core is idle
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      core_snapshot <= '0;
    end else if (read_pending && axi_falling) begin
      core_snapshot <= core_rst_n ? core_word : core_reset_word;
    end
  end

  always_comb begin
    if (read_address[9:6] == 4'h1) begin
      read_word = cal_read_data;
    end else begin
      case (read_address)
        ADDR_CTRL: read_word = {31'd0, cfg_enable};
        ADDR_MU:   read_word = {24'd0, cfg_mu};
        default:   read_word = core_snapshot;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_pending) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rdata <= '0;
    end else if (read_pending) begin
      s_axi_rdata <= read_word;
    end
  end

endmodule
