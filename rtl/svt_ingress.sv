// ============================================================================
// svt_ingress.sv  Decoder port, group deal and partition credits
// ============================================================================

module svt_ingress
  import svt_pkg::*;
(
  input  logic                  clk,
  input  logic                  branch_clk,
  input  logic                  rst_n,

  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic [DEC_WIDTH-1:0]  dec_data,

  input  logic                  cfg_enable,

  output logic [3:0]            cal_segment,
  input  logic [CAL_WIDTH-1:0]  cal_coeffs,

  input  logic [7:0]            credit_return,

  output logic [7:0]            tone_valid_next,
  output logic [7:0]            tone_valid,
  output logic [TI_WIDTH-1:0]   tone_data,
  output logic [CAL_WIDTH-1:0]  tone_cal,

  output logic                  tone_sent,
  output logic                  tone_dropped,

  output logic                  activity,
  output logic                  busy
);

  // ---------------------------------------------------------------- port register

  logic                 port_full;
  logic [DEC_WIDTH-1:0] port_data;
  logic                 port_leave;
  logic                 port_full_next;
  logic                 dec_fire;

  assign dec_fire       = dec_valid & dec_ready;
  assign port_full_next = (port_full & ~port_leave) | dec_fire;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
    end else begin
      port_full <= port_full_next;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (dec_fire) begin
      port_data <= dec_data;
    end
  end

  // ---------------------------------------------------------------- group decode

  logic [11:0] tone_index;
  logic [7:0]  group;
  logic [4:0]  local_group;
  logic [3:0]  position;
  logic        last;
  logic [2:0]  partition;
  logic [7:0]  partition_select;

  assign tone_index       = port_data[163:152];
  assign cal_segment      = port_data[167:164];
  assign group            = tone_index[11:4];
  assign local_group      = tone_index[11:7];
  assign position         = tone_index[3:0];
  assign last             = &position;
  assign partition        = group[2:0] + group[5:3];
  assign partition_select = 8'd1 << partition;

  // ---------------------------------------------------------------- partition state

  logic [7:0][3:0] credits;
  logic [7:0][3:0] credits_next;
  logic [7:0][3:0] last_distance;
  logic [7:0]      open_flag;
  logic [7:0][4:0] open_group;
  logic [7:0][3:0] open_position;

  logic [7:0] credit_available;
  logic [7:0] last_queued;
  logic [7:0] restart_hit;
  logic [7:0] outstanding;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_available[p] = credits[p] != 4'd0;
      last_queued[p]      = last_distance[p] != 4'd0;
      outstanding[p]      = credits[p] != 4'(QUEUE_DEPTH);
      restart_hit[p]      = open_flag[p]
                          & (open_group[p] == local_group)
                          & (position <= open_position[p]);
    end
  end

  // ---------------------------------------------------------------- send decision

  // A tone waits for a credit, and a last tone also waits until the earlier
  // last tone of its partition has left the queue.
  logic       has_credit;
  logic       last_blocked;
  logic       restart;
  logic       send;
  logic       discard;
  logic [7:0] spend;

  assign has_credit   = |(partition_select & credit_available);
  assign last_blocked = last & |(partition_select & last_queued);
  assign restart      = |(partition_select & restart_hit);
  assign discard      = port_full & ~cfg_enable;
  assign send         = port_full & cfg_enable & has_credit & ~last_blocked;
  assign port_leave   = send | discard;
  assign spend        = send ? partition_select : 8'd0;

  // ---------------------------------------------------------------- credits

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credits_next[p] = credits[p] - {3'd0, spend[p]} + {3'd0, credit_return[p]};
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      credits <= {8{4'(QUEUE_DEPTH)}};
    end else begin
      credits <= credits_next;
    end
  end

  // Credits return in queue order, so a last tone has left the queue after
  // as many returns as there were tones outstanding when it was sent.
  always_ff @(posedge branch_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        last_distance[p] <= 4'd0;
      end else if (spend[p] && last) begin
        last_distance[p] <= 4'(QUEUE_DEPTH) - credits_next[p];
      end else if (credit_return[p] && last_queued[p]) begin
        last_distance[p] <= last_distance[p] - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- restart tracking

  always_ff @(posedge branch_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        open_flag[p]     <= 1'b0;
        open_group[p]    <= 5'd0;
        open_position[p] <= 4'd0;
      end else if (spend[p]) begin
        open_flag[p]     <= ~last;
        open_group[p]    <= local_group;
        open_position[p] <= position;
      end
    end
  end

  // ---------------------------------------------------------------- tone bus register

  assign tone_valid_next = spend;

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      tone_valid <= 8'd0;
    end else begin
      tone_valid <= spend;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      tone_data <= '0;
    end else if (send) begin
      tone_data <= {restart, last, local_group, port_data[151:0]};
    end
  end

  // The segment's coefficients travel with the last tone only
  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      tone_cal <= '0;
    end else if (send && last) begin
      tone_cal <= cal_coeffs;
    end
  end

  // ---------------------------------------------------------------- events

  always_ff @(posedge branch_clk) begin
    if (!rst_n) begin
      tone_sent    <= 1'b0;
      tone_dropped <= 1'b0;
    end else begin
      tone_sent    <= send;
      tone_dropped <= discard;
    end
  end

  // ---------------------------------------------------------------- ready and wake

  // dec_ready sits on the free-running clock because it must rise on a
  // dec_valid seen while the branch gate is closed. It stays high while
  // tones are in flight, so only the first tone after an idle spell waits
  // one extra cycle.
  logic ready_next;

  assign ready_next = ~port_full_next & (dec_valid | port_full | |outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ready_next;
    end
  end

  assign activity = ready_next | dec_ready | port_full | |outstanding;
  assign busy     = port_full | |tone_valid;

endmodule
