// ============================================================================
// svt_strip_stage.sv  Column tone register, credit return and vector merge
// ============================================================================

module svt_strip_stage
  import svt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- tone bus

  input  logic                  tone_valid_next_north,
  input  logic                  tone_valid_next_south,
  input  logic                  tone_valid_north,
  input  logic                  tone_valid_south,
  input  logic [TI_WIDTH-1:0]   tone_data,
  input  logic [CAL_WIDTH-1:0]  tone_cal,

  output logic                  ti_valid_north,
  output logic                  ti_valid_south,
  output logic [TI_WIDTH-1:0]   ti_data,
  output logic [CAL_WIDTH-1:0]  ti_cal,

  // ---------------------------------------------------------------- credits

  input  logic                  ti_credit_north,
  input  logic                  ti_credit_south,
  output logic                  credit_north,
  output logic                  credit_south,

  // ---------------------------------------------------------------- vectors

  input  logic                  vo_valid_north,
  input  logic [VO_WIDTH-1:0]   vo_data_north,
  output logic                  vo_ready_north,
  input  logic                  vo_valid_south,
  input  logic [VO_WIDTH-1:0]   vo_data_south,
  output logic                  vo_ready_south,

  output logic                  column_valid,
  output logic [VO_WIDTH:0]     column_data,
  input  logic                  column_ready,

  // ---------------------------------------------------------------- gating

  input  logic                  flush_next,
  input  logic                  flush,
  input  logic                  st_busy_north,
  input  logic                  st_busy_south,
  output logic                  part_activity_north,
  output logic                  part_activity_south,
  output logic                  activity,
  output logic                  busy
);

  // ---------------------------------------------------------------- tone register

  logic tone_load;

  assign tone_load = tone_valid_north | tone_valid_south;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ti_valid_north <= 1'b0;
      ti_valid_south <= 1'b0;
    end else begin
      ti_valid_north <= tone_valid_north;
      ti_valid_south <= tone_valid_south;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ti_data <= '0;
    end else if (tone_load) begin
      ti_data <= tone_data;
    end
  end

  // tone_data[157] is the last-tone flag, the only tone that carries ti_cal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ti_cal <= '0;
    end else if (tone_load && tone_data[157]) begin
      ti_cal <= tone_cal;
    end
  end

  // ---------------------------------------------------------------- credit return

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_north <= 1'b0;
      credit_south <= 1'b0;
    end else begin
      credit_north <= ti_credit_north;
      credit_south <= ti_credit_south;
    end
  end

  // ---------------------------------------------------------------- vector merge

  // One grant bit picks the partition that may fill the last free entry.
  // With both entries free each partition gets its own, so a lone vector
  // never waits for the grant to turn.
  logic               grant_south;
  logic               main_valid;
  logic               skid_valid;
  logic [VO_WIDTH:0]  skid_data;
  logic               fire_north;
  logic               fire_south;
  logic               main_load;

  assign vo_ready_north = ~skid_valid & (~grant_south | ~main_valid);
  assign vo_ready_south = ~skid_valid & (grant_south | ~main_valid);
  assign fire_north     = vo_valid_north & vo_ready_north;
  assign fire_south     = vo_valid_south & vo_ready_south;
  assign main_load      = ~main_valid | column_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_south <= 1'b0;
    end else if (vo_valid_south && (!vo_valid_north || fire_north)) begin
      grant_south <= 1'b1;
    end else if (vo_valid_north && (!vo_valid_south || fire_south)) begin
      grant_south <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | fire_north | fire_south;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_data <= '0;
    end else if (main_load && skid_valid) begin
      column_data <= skid_data;
    end else if (main_load && fire_north) begin
      column_data <= {1'b0, vo_data_north};
    end else if (main_load && fire_south) begin
      column_data <= {1'b1, vo_data_south};
    end
  end

  // Both partitions fire together only into an empty buffer: north takes
  // the main entry and south the skid entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (fire_north && fire_south) begin
      skid_valid <= 1'b1;
    end else if (main_load) begin
      skid_valid <= 1'b0;
    end else if (fire_north || fire_south) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (fire_south && (fire_north || !main_load)) begin
      skid_data <= {1'b1, vo_data_south};
    end else if (fire_north && !main_load) begin
      skid_data <= {1'b0, vo_data_north};
    end
  end

  assign column_valid = main_valid;

  // ---------------------------------------------------------------- gate activity

  // A partition gate opens one edge after its enable register sees activity,
  // so the tone is announced from the distributor register. From the edge
  // that takes the tone or the flush, the partition's own st_busy holds it.
  assign part_activity_north = tone_valid_north | ti_valid_north | flush_next | flush
                             | st_busy_north | vo_valid_north;
  assign part_activity_south = tone_valid_south | ti_valid_south | flush_next | flush
                             | st_busy_south | vo_valid_south;

  // The credit registers must see the edge after each credit pulse
  assign activity = part_activity_north | part_activity_south
                  | tone_valid_next_north | tone_valid_next_south
                  | ti_credit_north | ti_credit_south
                  | main_valid | skid_valid;

  assign busy = ti_valid_north | ti_valid_south | main_valid | skid_valid;

endmodule
