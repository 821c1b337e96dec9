// ============================================================================
// part_mac.sv  Per-tone error and gradient accumulation
// ============================================================================

module part_mac
  import svt_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // Tone taken from the queue
  input  logic                                            tone_load,
  input  logic [95:0]                                     tone_y,
  input  logic [23:0]                                     tone_xa,
  input  logic [23:0]                                     tone_xb,
  input  logic                                            tone_first,
  input  logic                                            tone_last,

  // Channel words of the group's pair
  input  logic                                            h_clear,
  input  logic                                            h_load_a,
  input  logic                                            h_load_b,
  input  logic [127:0]                                    h_rdata,
  input  logic                                            h_busy,

  // Shared multipliers
  output logic [NUM_CMUL-1:0][CMUL_A_WIDTH-1:0]           mul_a_re,
  output logic [NUM_CMUL-1:0][CMUL_A_WIDTH-1:0]           mul_a_im,
  output logic [NUM_CMUL-1:0][CMUL_B_WIDTH-1:0]           mul_b_re,
  output logic [NUM_CMUL-1:0][CMUL_B_WIDTH-1:0]           mul_b_im,
  output logic [NUM_CMUL-1:0][1:0]                        mul_mode,
  input  logic [NUM_CMUL-1:0][CMUL_P_WIDTH-1:0]           mul_p_re,
  input  logic [NUM_CMUL-1:0][CMUL_P_WIDTH-1:0]           mul_p_im,

  // Accumulators
  output logic [27:0]                                     power_a,
  output logic [27:0]                                     power_b,
  output logic [3:0][33:0]                                grad_a_re,
  output logic [3:0][33:0]                                grad_a_im,
  output logic [3:0][33:0]                                grad_b_re,
  output logic [3:0][33:0]                                grad_b_im,

  // State
  output logic                                            tone_free,
  output logic                                            idle,
  output logic                                            power_ready,
  output logic                                            grad_ready
);

  // ---------------------------------------------------------------- schedule

  // Prediction product i (antenna i/2, slot i%2) issues in cycle i/NUM_CMUL
  // on multiplier i%NUM_CMUL. The gradient products go in two sets of four,
  // antennas 0-1 and 2-3. A group's last tone has no successor, so its sets
  // issue as soon as the errors exist. Other tones leave room for the next
  // tone's prediction.
  localparam int N           = NUM_CMUL;
  localparam int T           = TONE_CYCLES;
  localparam int G_OFFSET    = N - 4;
  localparam int G01_NORMAL  = (N == 6) ? 4 : 3;
  localparam int G23_NORMAL  = (N == 6) ? 5 : 6;
  localparam int G01_LAST    = 3;
  localparam int G23_LAST    = 4;
  localparam int HISTORY     = G23_NORMAL + 2;

  function automatic int cycle_of(input int i);
    return i / N;
  endfunction

  function automatic int mul_of(input int i);
    return i % N;
  endfunction

  // ---------------------------------------------------------------- tone register

  logic        tone_valid;
  logic [95:0] held_y;
  logic [23:0] held_xa;
  logic [23:0] held_xb;
  logic        held_first;
  logic        held_last;
  logic [22:0] held_square_a_re;
  logic [22:0] held_square_a_im;
  logic [22:0] held_square_b_re;
  logic [22:0] held_square_b_im;
  logic        start;
  logic [$clog2(T+1)-1:0] phase;

  assign start     = tone_valid && !h_busy && (phase == '0);
  assign tone_free = !tone_valid || start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tone_valid <= 1'b0;
    else if (tone_load)
      tone_valid <= 1'b1;
    else if (start)
      tone_valid <= 1'b0;
  end

  // The hold registers load whenever the pipeline can take a tone. Without
  // tone_load their contents are never used, and the admission decision
  // stays off their enables.
  always_ff @(posedge clk) begin
    if (tone_free) begin
      held_y           <= tone_y;
      held_xa          <= tone_xa;
      held_xb          <= tone_xb;
      held_first       <= tone_first;
      held_last        <= tone_last;
      held_square_a_re <= 23'($signed(tone_xa[11:0]) * $signed(tone_xa[11:0]));
      held_square_a_im <= 23'($signed(tone_xa[23:12]) * $signed(tone_xa[23:12]));
      held_square_b_re <= 23'($signed(tone_xb[11:0]) * $signed(tone_xb[11:0]));
      held_square_b_im <= 23'($signed(tone_xb[23:12]) * $signed(tone_xb[23:12]));
    end
  end

  // ---------------------------------------------------------------- history

  // Bit i of started marks a tone that started i cycles ago, with its last
  // flag and parity beside it
  logic [HISTORY:0] started;
  logic [HISTORY:0] last_tone;
  logic [HISTORY:0] parity;
  logic [HISTORY:1] started_q;
  logic [HISTORY:1] last_tone_q;
  logic [HISTORY:1] parity_q;
  logic             parity_next;

  assign started   = {started_q, start};
  assign last_tone = {last_tone_q, held_last};
  assign parity    = {parity_q, parity_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q   <= '0;
      last_tone_q <= '0;
      parity_q    <= '0;
      parity_next <= 1'b0;
    end else begin
      started_q   <= started[HISTORY-1:0];
      last_tone_q <= last_tone[HISTORY-1:0];
      parity_q    <= parity[HISTORY-1:0];
      if (start)
        parity_next <= !parity_next;
    end
  end

  function automatic int g01_offset(input logic last);
    return last ? G01_LAST : G01_NORMAL;
  endfunction

  function automatic int g23_offset(input logic last);
    return last ? G23_LAST : G23_NORMAL;
  endfunction

  // ---------------------------------------------------------------- phase

  // A tone starts only a whole number of tone periods after the previous one
  // while any product is still to issue, so the fixed slots never collide.
  logic issue_ahead;

  always_comb begin
    issue_ahead = 1'b0;
    for (int i = 0; i <= HISTORY; i++)
      if (started[i] && (i < g23_offset(last_tone[i])))
        issue_ahead = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (start)
      phase <= ($clog2(T+1))'(1 % T);
    else if (issue_ahead)
      phase <= (phase == ($clog2(T+1))'(T - 1)) ? '0 : phase + 1'b1;
    else
      phase <= '0;
  end

  // ---------------------------------------------------------------- state

  always_comb begin
    idle        = !tone_valid && (started == '0);
    power_ready = !tone_valid && !started[0] && !started[1];
    grad_ready  = !tone_valid;
    for (int i = 0; i <= HISTORY; i++)
      if (started[i] && (g23_offset(last_tone[i]) + 3 - REFRESH_G_STAGE > i))
        grad_ready = 1'b0;
  end

  // ---------------------------------------------------------------- operands

  logic [1:0][23:0]  x_ring_a;
  logic [1:0][23:0]  x_ring_b;
  logic [95:0]       y_hold;
  logic [3:0][15:0]  h_a_re;
  logic [3:0][15:0]  h_a_im;
  logic [3:0][15:0]  h_b_re;
  logic [3:0][15:0]  h_b_im;
  logic [15:0]       error_re [4];
  logic [15:0]       error_im [4];

  // Two tones can be in flight, so their points alternate between two entries
  always_ff @(posedge clk) begin
    if (start) begin
      x_ring_a[parity_next] <= held_xa;
      x_ring_b[parity_next] <= held_xb;
      y_hold                <= held_y;
    end
  end

  // Channel words are cleared when a group opens and loaded when its pair is read
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (h_clear || h_load_a) begin
        h_a_re[k] <= h_clear ? 16'd0 : h_rdata[32*k +: 16];
        h_a_im[k] <= h_clear ? 16'd0 : h_rdata[32*k+16 +: 16];
      end
      if (h_clear || h_load_b) begin
        h_b_re[k] <= h_clear ? 16'd0 : h_rdata[32*k +: 16];
        h_b_im[k] <= h_clear ? 16'd0 : h_rdata[32*k+16 +: 16];
      end
    end
  end

  // ---------------------------------------------------------------- issue

  // The second prediction cycle and both gradient sets take their points
  // from registers loaded a cycle ahead, so the multiplier inputs see only
  // flip-flops and one level of selection
  logic        g01_issue;
  logic        g23_issue;
  logic [23:0] pred_xa;
  logic [23:0] pred_xb;
  logic [23:0] g01_xa;
  logic [23:0] g01_xb;
  logic [23:0] g23_xa;
  logic [23:0] g23_xb;
  logic        g01_next;
  logic        g23_next;
  logic        g01_parity;
  logic        g23_parity;

  always_comb begin
    g01_next   = 1'b0;
    g23_next   = 1'b0;
    g01_parity = 1'b0;
    g23_parity = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      if (started[i] && (i + 1 == g01_offset(last_tone[i]))) begin
        g01_next   = 1'b1;
        g01_parity = parity[i];
      end
      if (started[i] && (i + 1 == g23_offset(last_tone[i]))) begin
        g23_next   = 1'b1;
        g23_parity = parity[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g01_issue <= 1'b0;
      g23_issue <= 1'b0;
    end else begin
      g01_issue <= g01_next;
      g23_issue <= g23_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pred_xa <= held_xa;
      pred_xb <= held_xb;
    end
    if (g01_next) begin
      g01_xa <= x_ring_a[g01_parity];
      g01_xb <= x_ring_b[g01_parity];
    end
    if (g23_next) begin
      g23_xa <= x_ring_a[g23_parity];
      g23_xb <= x_ring_b[g23_parity];
    end
  end

  logic [7:0][23:0] pred_x;
  logic [7:0][23:0] grad_x;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (cycle_of(i) == 0)
        pred_x[i] = (i % 2 == 1) ? held_xb : held_xa;
      else
        pred_x[i] = (i % 2 == 1) ? pred_xb : pred_xa;
    end
    for (int j = 0; j < 8; j++) begin
      if (j < 4)
        grad_x[j] = (j % 2 == 1) ? g01_xb : g01_xa;
      else
        grad_x[j] = (j % 2 == 1) ? g23_xb : g23_xa;
    end
  end

  always_comb begin
    mul_a_re = '0;
    mul_a_im = '0;
    mul_b_re = '0;
    mul_b_im = '0;
    mul_mode = '0;

    // Prediction H_s[k] * x_s
    for (int i = 0; i < 8; i++) begin
      if (started[cycle_of(i)]) begin
        mul_a_re[mul_of(i)] = (i % 2 == 1) ? h_b_re[i/2] : h_a_re[i/2];
        mul_a_im[mul_of(i)] = (i % 2 == 1) ? h_b_im[i/2] : h_a_im[i/2];
        mul_b_re[mul_of(i)] = pred_x[i][11:0];
        mul_b_im[mul_of(i)] = pred_x[i][23:12];
        mul_mode[mul_of(i)] = CMUL_AB;
      end
    end

    // Gradient E[k] * conj(x_s)
    for (int j = 0; j < 8; j++) begin
      if ((j < 4) ? g01_issue : g23_issue) begin
        mul_a_re[G_OFFSET + j % 4] = error_re[j/2];
        mul_a_im[G_OFFSET + j % 4] = error_im[j/2];
        mul_b_re[G_OFFSET + j % 4] = grad_x[j][11:0];
        mul_b_im[G_OFFSET + j % 4] = grad_x[j][23:12];
        mul_mode[G_OFFSET + j % 4] = CMUL_AB_CONJ;
      end
    end
  end

  // ---------------------------------------------------------------- error

  // E[k] forms two cycles after the later of its two predictions. With an odd
  // multiplier count one pair straddles two cycles and its first product is
  // held for a cycle.
  for (genvar k = 0; k < 4; k++) begin : g_error
    localparam int PRED_A = 2 * k;
    localparam int PRED_B = 2 * k + 1;
    localparam int READY  = cycle_of(PRED_B) + 2;

    logic signed [CMUL_P_WIDTH-1:0] pred_a_re;
    logic signed [CMUL_P_WIDTH-1:0] pred_a_im;
    logic signed [CMUL_P_WIDTH-1:0] pred_b_re;
    logic signed [CMUL_P_WIDTH-1:0] pred_b_im;
    logic signed [29:0]             residual_re;
    logic signed [29:0]             residual_im;

    if (cycle_of(PRED_A) != cycle_of(PRED_B)) begin : g_hold
      logic [CMUL_P_WIDTH-1:0] hold_re;
      logic [CMUL_P_WIDTH-1:0] hold_im;
      always_ff @(posedge clk) begin
        if (started[cycle_of(PRED_A) + 2]) begin
          hold_re <= mul_p_re[mul_of(PRED_A)];
          hold_im <= mul_p_im[mul_of(PRED_A)];
        end
      end
      assign pred_a_re = hold_re;
      assign pred_a_im = hold_im;
    end else begin : g_direct
      assign pred_a_re = mul_p_re[mul_of(PRED_A)];
      assign pred_a_im = mul_p_im[mul_of(PRED_A)];
    end

    assign pred_b_re = mul_p_re[mul_of(PRED_B)];
    assign pred_b_im = mul_p_im[mul_of(PRED_B)];

    assign residual_re = 30'($signed({y_hold[24*k +: 12], 13'd0})) - 30'(pred_a_re) - 30'(pred_b_re);
    assign residual_im = 30'($signed({y_hold[24*k+12 +: 12], 13'd0})) - 30'(pred_a_im) - 30'(pred_b_im);

    always_ff @(posedge clk) begin
      if (started[READY]) begin
        error_re[k] <= saturate_16(residual_re[29:11]);
        error_im[k] <= saturate_16(residual_im[29:11]);
      end
    end
  end

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // ---------------------------------------------------------------- gradient

  logic [HISTORY:0] g01_done_at;
  logic [HISTORY:0] g23_done_at;

  always_comb begin
    for (int i = 0; i <= HISTORY; i++) begin
      g01_done_at[i] = started[i] && (i == g01_offset(last_tone[i]) + 2);
      g23_done_at[i] = started[i] && (i == g23_offset(last_tone[i]) + 2);
    end
  end

  logic g01_done;
  logic g23_done;

  assign g01_done = (g01_done_at != '0);
  assign g23_done = (g23_done_at != '0);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (start && held_first) begin
        if (j % 2 == 0) begin
          grad_a_re[j/2] <= '0;
          grad_a_im[j/2] <= '0;
        end else begin
          grad_b_re[j/2] <= '0;
          grad_b_im[j/2] <= '0;
        end
      end else if ((j < 4) ? g01_done : g23_done) begin
        if (j % 2 == 0) begin
          grad_a_re[j/2] <= grad_a_re[j/2] + 34'($signed(mul_p_re[G_OFFSET + j % 4]));
          grad_a_im[j/2] <= grad_a_im[j/2] + 34'($signed(mul_p_im[G_OFFSET + j % 4]));
        end else begin
          grad_b_re[j/2] <= grad_b_re[j/2] + 34'($signed(mul_p_re[G_OFFSET + j % 4]));
          grad_b_im[j/2] <= grad_b_im[j/2] + 34'($signed(mul_p_im[G_OFFSET + j % 4]));
        end
      end
    end
  end

  // ---------------------------------------------------------------- power

  // The accumulator starts at delta (2^14) and so holds q = p + 2^14. The
  // squares are formed when the tone is taken and summed when it starts.
  logic [23:0] square_a;
  logic [23:0] square_b;

  always_ff @(posedge clk) begin
    if (start) begin
      square_a <= 24'(held_square_a_re) + 24'(held_square_a_im);
      square_b <= 24'(held_square_b_re) + 24'(held_square_b_im);
    end
  end

  always_ff @(posedge clk) begin
    if (start && held_first) begin
      power_a <= 28'd16384;
      power_b <= 28'd16384;
    end else if (started[1]) begin
      power_a <= power_a + 28'(square_a);
      power_b <= power_b + 28'(square_b);
    end
  end

endmodule
