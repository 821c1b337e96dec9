// ============================================================================
// part_group.sv  Tone admission, group state and station pair
// ============================================================================

module part_group
  import svt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Queue head
  input  logic                head_valid,
  input  logic [TI_WIDTH-1:0] head_data,
  output logic                pop,
  output logic                cal_load,

  input  logic                cfg_enable,
  input  logic                tone_free,
  input  logic                mac_idle,
  input  logic                h_busy,
  input  logic                refresh_done,

  // Tone pipeline
  output logic                tone_load,
  output logic [95:0]         tone_y,
  output logic [23:0]         tone_xa,
  output logic [23:0]         tone_xb,
  output logic                tone_first,
  output logic                tone_last,
  output logic                h_clear,

  // Station pair
  output logic                fix_pair,
  output logic [2:0]          fix_station_a,
  output logic [2:0]          fix_station_b,
  output logic [4:0]          fix_local_group,
  output logic [2:0]          station_a,
  output logic [2:0]          station_b,
  output logic                active_a,
  output logic                active_b,
  output logic [4:0]          local_group,
  output logic                group_open,
  output logic                closed,

  // Events
  output logic                event_group,
  output logic                event_drop,
  output logic                event_conflict,
  output logic                event_abort
);

  // ---------------------------------------------------------------- fields

  logic [2:0] head_station_a;
  logic [2:0] head_station_b;
  logic       head_valid_a;
  logic       head_valid_b;
  logic [4:0] head_group;
  logic       head_last;
  logic       head_restart;

  assign head_station_a = head_data[146:144];
  assign head_valid_a   = head_data[147];
  assign head_station_b = head_data[150:148];
  assign head_valid_b   = head_data[151];
  assign head_group     = head_data[156:152];
  assign head_last      = head_data[157];
  assign head_restart   = head_data[158];

  // ---------------------------------------------------------------- classification

  logic conflict;
  logic slot_b;
  logic new_group;
  logic abort_open;
  logic pair_fixed;
  logic pair_fixed_now;
  logic use_active_a;
  logic use_active_b;
  logic [2:0] use_station_a;
  logic [2:0] use_station_b;
  logic left_out;

  // Equal stations in both slots clear slot b
  assign conflict = head_valid_a && head_valid_b && (head_station_a == head_station_b);
  assign slot_b   = head_valid_b && !conflict;

  // A tone that would be the 17th of the open group restarts it as the
  // restart flag does
  logic restart;

  part_group_bound u_bound (
    .clk          (clk),
    .rst_n        (rst_n),
    .pop          (pop),
    .cfg_enable   (cfg_enable),
    .group_open   (group_open),
    .head_restart (head_restart),
    .head_last    (head_last),
    .head_group   (head_group),
    .local_group  (local_group),
    .restart      (restart)
  );

  assign new_group  = !group_open || restart || (head_group != local_group);
  assign abort_open = group_open && (restart || (head_group != local_group));

  // The first tone that names a station fixes the pair
  assign pair_fixed_now = !(pair_fixed && !new_group) && (head_valid_a || slot_b);

  always_comb begin
    if (pair_fixed_now) begin
      use_active_a  = head_valid_a;
      use_active_b  = slot_b;
      use_station_a = head_station_a;
      use_station_b = head_station_b;
    end else if (new_group) begin
      use_active_a  = 1'b0;
      use_active_b  = 1'b0;
      use_station_a = station_a;
      use_station_b = station_b;
    end else begin
      use_active_a  = active_a;
      use_active_b  = active_b;
      use_station_a = station_a;
      use_station_b = station_b;
    end
  end

  assign left_out = (head_valid_a && (!use_active_a || (head_station_a != use_station_a)))
                 || (slot_b && (!use_active_b || (head_station_b != use_station_b)));

  // ---------------------------------------------------------------- admission

  // A tone that opens a group waits for the tone pipeline to drain and for
  // the previous write-back, so the accumulators and the pair are free
  always_comb begin
    if (!head_valid || closed)
      pop = 1'b0;
    else if (!cfg_enable)
      pop = 1'b1;
    else if (new_group)
      pop = mac_idle && !h_busy;
    else if (left_out)
      pop = 1'b1;
    else
      pop = tone_free;
  end

  logic accept;

  assign accept     = pop && cfg_enable;
  assign tone_load  = accept && !left_out;
  assign tone_y     = head_data[95:0];
  assign tone_xa    = head_valid_a ? head_data[119:96] : 24'd0;
  assign tone_xb    = slot_b ? head_data[143:120] : 24'd0;
  assign tone_first = new_group;
  assign tone_last  = head_last;
  assign h_clear    = accept && new_group;
  assign cal_load   = pop && head_last;

  assign fix_pair        = accept && pair_fixed_now;
  assign fix_station_a   = head_station_a;
  assign fix_station_b   = head_station_b;
  assign fix_local_group = head_group;

  // ---------------------------------------------------------------- group state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      closed     <= 1'b0;
      pair_fixed <= 1'b0;
      active_a   <= 1'b0;
      active_b   <= 1'b0;
      station_a  <= 3'd0;
      station_b  <= 3'd0;
      local_group <= 5'd0;
    end else begin
      if (accept) begin
        if (new_group)
          local_group <= head_group;
        group_open <= !head_last;
        closed     <= head_last;
        pair_fixed <= pair_fixed_now || (pair_fixed && !new_group);
        active_a   <= use_active_a;
        active_b   <= use_active_b;
        station_a  <= use_station_a;
        station_b  <= use_station_b;
      end else if (!cfg_enable) begin
        group_open <= 1'b0;
      end
      if (refresh_done)
        closed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- events

  assign event_group    = accept && head_last;
  assign event_drop     = pop && (!cfg_enable || left_out);
  assign event_conflict = accept && conflict;
  assign event_abort    = (accept && abort_open) || (!cfg_enable && group_open);

endmodule
