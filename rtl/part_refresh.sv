// ============================================================================
// part_refresh.sv  NLMS update, calibration and power step
// ============================================================================

module part_refresh
  import svt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Closed group
  input  logic                                  closed,
  input  logic                                  active_a,
  input  logic                                  active_b,
  input  logic [2:0]                            station_a,
  input  logic [2:0]                            station_b,
  input  logic [4:0]                            local_group,
  input  logic                                  entry_valid_a,
  input  logic                                  entry_valid_b,
  input  logic                                  write_ok_a,
  input  logic                                  write_ok_b,
  input  logic                                  power_ready,
  input  logic                                  grad_ready,
  input  logic                                  egress_empty,
  input  logic [7:0]                            cfg_mu,
  input  logic                                  cal_load,
  input  logic [95:0]                           cal_data,

  // Accumulators
  input  logic [27:0]                           power_a,
  input  logic [27:0]                           power_b,
  input  logic [3:0][33:0]                      grad_a_re,
  input  logic [3:0][33:0]                      grad_a_im,
  input  logic [3:0][33:0]                      grad_b_re,
  input  logic [3:0][33:0]                      grad_b_im,

  // Shared multipliers, one per antenna
  output logic [3:0][CMUL_A_WIDTH-1:0]          mul_a_re,
  output logic [3:0][CMUL_A_WIDTH-1:0]          mul_a_im,
  output logic [3:0][CMUL_B_WIDTH-1:0]          mul_b_re,
  output logic [3:0][CMUL_B_WIDTH-1:0]          mul_b_im,
  output logic [3:0][1:0]                       mul_mode,
  input  logic [3:0][CMUL_P_WIDTH-1:0]          mul_p_re,
  input  logic [3:0][CMUL_P_WIDTH-1:0]          mul_p_im,

  // Entry store
  output logic                                  h_slot,
  output logic                                  h_read,
  output logic                                  h_write,
  output logic [127:0]                          h_hi_wdata,
  output logic [63:0]                           h_lo_wdata,
  input  logic [127:0]                          h_hi_rdata,
  input  logic [63:0]                           h_lo_rdata,
  output logic                                  v_slot,
  output logic                                  v_read,
  output logic                                  v_write,
  output logic [127:0]                          v_wdata,
  input  logic [127:0]                          v_rdata,
  output logic                                  valid_set,

  // Output buffer and events
  output logic                                  vector_push,
  output logic [VO_WIDTH-1:0]                   vector_data,
  output logic                                  floor_hit,
  output logic                                  busy,
  output logic                                  done
);

  // ---------------------------------------------------------------- stages

  localparam int SCALE_STAGES = (11 + DIV_BITS_PER_STAGE - 1) / DIV_BITS_PER_STAGE;
  localparam int ROOT_STAGES  = (12 + ROOT_BITS_PER_STAGE - 1) / ROOT_BITS_PER_STAGE;

  localparam int S_POWER         = 0;                      // normalize p + delta
  localparam int S_GRAD          = REFRESH_G_STAGE;        // read g, mu r
  localparam int S_WEIGHT        = S_GRAD + 1;             // weight, block shift of g
  localparam int S_STEP          = S_WEIGHT + 1;           // issue G W
  localparam int S_FETCH         = S_STEP + 1;             // read h
  localparam int S_DELTA         = S_STEP + 2;             // shift to d
  localparam int S_UPDATE        = S_DELTA + 1;            // h' = sat(h + d)
  localparam int S_CAL           = S_UPDATE + 1;           // issue conj(H' c), write h'
  localparam int S_STORED        = S_CAL + 1;              // read v
  localparam int S_CAL_SHIFT     = S_CAL + 2;              // block shift of HD
  localparam int S_PROJECT       = S_CAL_SHIFT + 1;        // issue conj(D16) V
  localparam int S_SUM           = S_PROJECT + 2;          // s
  localparam int S_PROJECT_SHIFT = S_SUM + 1;              // block shift of s, floor test
  localparam int S_ITERATE       = S_PROJECT_SHIFT + 1;    // issue D16 S, or floor write
  localparam int S_ITERATE_SHIFT = S_ITERATE + 2;          // block shift of u
  localparam int S_SQUARE        = S_ITERATE_SHIFT + 1;    // issue U conj(U >> 4)
  localparam int S_ROOT          = S_SQUARE + 2;           // n
  localparam int S_ROOT_SHIFT    = S_ROOT + 1;             // j and m
  localparam int S_SCALE         = S_ROOT_SHIFT + ROOT_STAGES + SCALE_STAGES + 1;  // issue U rs
  localparam int S_VECTOR        = S_SCALE + 2;            // v', vector out
  localparam int S_WRITE         = S_VECTOR + 1;           // write v', set valid
  localparam int LAST            = S_WRITE;

  // ---------------------------------------------------------------- start

  logic start;
  logic running;
  logic enter_a;
  logic enter_b;
  logic pending_b;
  logic [LAST:0] token;
  logic [LAST:0] token_slot;
  logic [LAST:1] token_q;
  logic [LAST:1] token_slot_q;
  logic [LAST:1] token_next;
  logic          floor_q;

  assign start   = closed && !running && power_ready && grad_ready && egress_empty;
  assign enter_a = start && active_a && write_ok_a;
  assign enter_b = start && active_b && write_ok_b;

  // Slot a enters first and slot b one cycle behind it
  assign token      = {token_q, enter_a || enter_b || pending_b};
  assign token_slot = {token_slot_q, !enter_a};

  // A token that hits the floor ends after its write
  always_comb begin
    token_next                = token[LAST-1:0];
    token_next[S_ITERATE + 1] = token[S_ITERATE] && !floor_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_b    <= 1'b0;
      running      <= 1'b0;
      token_q      <= '0;
      token_slot_q <= '0;
    end else begin
      pending_b    <= enter_a && enter_b;
      token_q      <= token_next;
      token_slot_q <= token_slot[LAST-1:0];
      if (start)
        running <= 1'b1;
      else if (done)
        running <= 1'b0;
    end
  end

  assign done = running && (token == '0) && !pending_b;
  assign busy = running;

  // ---------------------------------------------------------------- settings

  logic [7:0]  mu_norm;
  logic [2:0]  mu_shift;
  logic        mu_zero;
  logic [11:0] cal_re [4];
  logic [11:0] cal_im [4];

  // MU is sampled when the refresh starts, normalized so that mu r has its
  // leading one in bit 19 or 18
  logic [2:0] mu_zeros;

  always_comb begin
    mu_zeros = 3'd0;
    for (int b = 0; b < 8; b++)
      if (cfg_mu[b])
        mu_zeros = 3'(7 - b);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mu_zero  <= (cfg_mu == 8'd0);
      mu_shift <= mu_zeros;
      mu_norm  <= cfg_mu << mu_zeros;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_load)
      for (int k = 0; k < 4; k++) begin
        cal_re[k] <= cal_data[24*k +: 12];
        cal_im[k] <= cal_data[24*k+12 +: 12];
      end
  end

  // ---------------------------------------------------------------- slot values

  // Values used far from where they form are kept per slot
  logic [4:0]  power_shift_slot [2];
  logic [4:0]  hd_shift_slot    [2];
  logic [7:0]  age_slot         [2];
  logic [2:0]  root_shift_slot  [2];
  logic [15:0] d16_re_slot      [2][4];
  logic [15:0] d16_im_slot      [2][4];
  logic [15:0] u_re_slot        [2][4];
  logic [15:0] u_im_slot        [2][4];

  // ---------------------------------------------------------------- reciprocal of the power

  logic [27:0]           power;
  logic [0:0][28:0]      power_value;
  logic [0:0][12:0]      power_result;
  logic [4:0]            power_shift;
  logic [11:0]           power_norm;
  logic [11:0]           step_quotient;

  assign power          = token_slot[S_POWER] ? power_b : power_a;
  assign power_value[0] = {1'b0, power};

  part_normalize #(.COUNT(1), .WIDTH(29), .OUT_WIDTH(13)) u_norm_power (
    .value  (power_value),
    .shift  (power_shift),
    .result (power_result)
  );

  always_ff @(posedge clk) begin
    power_norm <= power_result[0][11:0];
    if (token[S_POWER])
      power_shift_slot[token_slot[S_POWER]] <= power_shift;
  end

  // r = 2^23 / qn. The first quotient bit is set only for qn = 2048, where the
  // recurrence returns all ones instead of 4096.
  part_divider #(
    .QUOTIENT_BITS  (12),
    .DIVISOR_WIDTH  (12),
    .BITS_PER_STAGE (DIV_BITS_PER_STAGE),
    .FILL           (1'b0)
  ) u_div_step (
    .clk       (clk),
    .divisor   (power_norm),
    .remainder (12'd2048),
    .quotient  (step_quotient)
  );

  // ---------------------------------------------------------------- step weight and gradient shift

  logic [19:0]           weight_product;
  logic [10:0]           weight;
  logic [4:0]            weight_shift;
  logic [7:0][33:0]      grad_value;
  logic [7:0][33:0]      grad_read;
  logic [5:0]            grad_shift;
  logic [5:0]            grad_read_shift;
  logic [7:0][33:0]      grad_shifted;
  logic [7:0][15:0]      grad_norm;
  logic [5:0]            grad_norm_shift;

  // The all-ones quotient stands for 4096
  always_ff @(posedge clk) begin
    if (&step_quotient)
      weight_product <= {mu_norm, 12'd0};
    else
      weight_product <= mu_norm * step_quotient;
  end

  // The slot select is kept in one register for each value, because each
  // copy drives a 34-bit multiplexer
  logic [7:0] grad_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grad_slot <= '0;
    else
      grad_slot <= {8{token_slot[S_GRAD - 1]}};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grad_value[2*k]   = grad_slot[2*k] ? grad_b_re[k] : grad_a_re[k];
      grad_value[2*k+1] = grad_slot[2*k+1] ? grad_b_im[k] : grad_a_im[k];
    end
  end

  // The block exponent is found as the gradients are read, and applied in
  // the next stage
  part_normalize #(.COUNT(8), .WIDTH(34), .OUT_WIDTH(16)) u_norm_grad (
    .value  (grad_value),
    .shift  (grad_shift),
    .result ()
  );

  always_ff @(posedge clk) begin
    grad_read       <= grad_value;
    grad_read_shift <= grad_shift;
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      grad_shifted[i] = grad_read[i] << grad_read_shift;
  end

  always_ff @(posedge clk) begin
    if (mu_zero) begin
      weight       <= 11'd0;
      weight_shift <= 5'd20;
    end else if (weight_product[19]) begin
      weight       <= weight_product[19:9];
      weight_shift <= 5'(mu_shift);
    end else begin
      weight       <= weight_product[18:8];
      weight_shift <= 5'(mu_shift) + 5'd1;
    end
    for (int i = 0; i < 8; i++)
      grad_norm[i] <= grad_shifted[i][33:18];
    grad_norm_shift <= grad_read_shift;
  end

  // ---------------------------------------------------------------- NLMS step

  logic signed [7:0] step_shift;

  always_ff @(posedge clk) begin
    step_shift <= $signed({3'd0, weight_shift}) + $signed({2'd0, grad_norm_shift}) + 8'sd1
                  - $signed({3'd0, power_shift_slot[token_slot[S_STEP]]});
  end

  // The step d is clamped to 26 bits. h has 24, so a larger step saturates
  // h' the same way. The shift amount is registered while the product is
  // still in the multiplier.
  logic [6:0]         delta_amount;
  logic signed [40:0] delta_wide [8];
  logic [25:0]        delta [8];

  always_ff @(posedge clk) begin
    if (step_shift > 8'sd28)
      delta_amount <= 7'd40;
    else
      delta_amount <= 7'(step_shift + 8'sd12);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      delta_wide[2*k]   = $signed({mul_p_re[k], 12'd0}) >>> delta_amount;
      delta_wide[2*k+1] = $signed({mul_p_im[k], 12'd0}) >>> delta_amount;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      delta[i] <= saturate_41_to_26(delta_wide[i]);
  end

  function automatic logic [25:0] saturate_41_to_26(input logic signed [40:0] value);
    if (value > 41'sd33554431)
      return 26'h1ffffff;
    else if (value < -41'sd33554432)
      return 26'h2000000;
    else
      return value[25:0];
  endfunction

  // ---------------------------------------------------------------- channel update

  logic [7:0]  update_valid;
  logic [23:0] channel [8];
  logic [23:0] channel_new [8];

  // Selected a stage early, one copy for each value, so the wide masking
  // below starts from registers
  always_ff @(posedge clk) begin
    update_valid <= {8{token_slot[S_UPDATE - 1] ? entry_valid_b : entry_valid_a}};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      channel[2*k]   = update_valid[2*k] ? {h_hi_rdata[32*k +: 16], h_lo_rdata[16*k +: 8]} : 24'd0;
      channel[2*k+1] = update_valid[2*k+1] ? {h_hi_rdata[32*k+16 +: 16], h_lo_rdata[16*k+8 +: 8]} : 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      channel_new[i] <= saturate_27_to_24(27'($signed(channel[i])) + 27'($signed(delta[i])));
  end

  function automatic logic [23:0] saturate_27_to_24(input logic signed [26:0] value);
    if (value > 27'sd8388607)
      return 24'h7fffff;
    else if (value < -27'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      h_hi_wdata[32*k +: 16]    = channel_new[2*k][23:8];
      h_hi_wdata[32*k+16 +: 16] = channel_new[2*k+1][23:8];
      h_lo_wdata[16*k +: 8]     = channel_new[2*k][7:0];
      h_lo_wdata[16*k+8 +: 8]   = channel_new[2*k+1][7:0];
    end
  end

  // ---------------------------------------------------------------- calibrated channel

  logic [7:0][28:0] hd_value;
  logic [7:0][15:0] hd_result;
  logic [4:0]       hd_shift;
  logic [15:0]      d16 [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hd_value[2*k]   = mul_p_re[k];
      hd_value[2*k+1] = mul_p_im[k];
    end
  end

  part_normalize #(.COUNT(8), .WIDTH(29), .OUT_WIDTH(16)) u_norm_hd (
    .value  (hd_value),
    .shift  (hd_shift),
    .result (hd_result)
  );

  // The slot copies are taken from d16 a stage later, so the shifter
  // drives one register per bit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      d16[i] <= hd_result[i];
    if (token[S_CAL_SHIFT])
      hd_shift_slot[token_slot[S_CAL_SHIFT]] <= hd_shift;
    if (token[S_PROJECT])
      for (int k = 0; k < 4; k++) begin
        d16_re_slot[token_slot[S_PROJECT]][k] <= d16[2*k];
        d16_im_slot[token_slot[S_PROJECT]][k] <= d16[2*k+1];
      end
  end

  // ---------------------------------------------------------------- start vector and age

  logic         project_valid;
  logic [11:0]  start_re [4];
  logic [11:0]  start_im [4];
  logic [7:0]   age_stored;

  assign project_valid = token_slot[S_PROJECT] ? entry_valid_b : entry_valid_a;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start_re[k] = project_valid ? v_rdata[30*k+3 +: 12] : d16[2*k][15:4];
      start_im[k] = project_valid ? v_rdata[30*k+18 +: 12] : d16[2*k+1][15:4];
    end
    age_stored = v_rdata[127:120];
  end

  always_ff @(posedge clk) begin
    if (token[S_PROJECT]) begin
      if (!project_valid)
        age_slot[token_slot[S_PROJECT]] <= 8'd1;
      else if (age_stored == 8'd255)
        age_slot[token_slot[S_PROJECT]] <= 8'd255;
      else
        age_slot[token_slot[S_PROJECT]] <= age_stored + 8'd1;
    end
  end

  // ---------------------------------------------------------------- projection

  logic [30:0]      s_re;
  logic [30:0]      s_im;
  logic [1:0][30:0] s_value;
  logic [1:0][11:0] s_result;
  logic [4:0]       s_shift;
  logic [11:0]      s_norm_re;
  logic [11:0]      s_norm_im;

  always_ff @(posedge clk) begin
    s_re <= 31'($signed(mul_p_re[0])) + 31'($signed(mul_p_re[1]))
          + 31'($signed(mul_p_re[2])) + 31'($signed(mul_p_re[3]));
    s_im <= 31'($signed(mul_p_im[0])) + 31'($signed(mul_p_im[1]))
          + 31'($signed(mul_p_im[2])) + 31'($signed(mul_p_im[3]));
  end

  assign s_value[0] = s_re;
  assign s_value[1] = s_im;

  part_normalize #(.COUNT(2), .WIDTH(31), .OUT_WIDTH(12)) u_norm_s (
    .value  (s_value),
    .shift  (s_shift),
    .result (s_result)
  );

  logic [4:0] floor_hd_shift;

  always_ff @(posedge clk) begin
    floor_hd_shift <= hd_shift_slot[token_slot[S_PROJECT_SHIFT - 1]];
  end

  // Floor when the projection is zero or its two shifts add up to more than 40
  always_ff @(posedge clk) begin
    s_norm_re <= s_result[0];
    s_norm_im <= s_result[1];
    floor_q   <= ((s_re == '0) && (s_im == '0))
              || (6'(floor_hd_shift) + 6'(s_shift) > 6'd40);
  end

  // ---------------------------------------------------------------- power iteration

  // u is shifted by the same block normalization as HD, so it shares that
  // shifter and its register d16, which holds u at S_SQUARE
  always_ff @(posedge clk) begin
    if (token[S_SQUARE])
      for (int k = 0; k < 4; k++) begin
        u_re_slot[token_slot[S_SQUARE]][k] <= d16[2*k];
        u_im_slot[token_slot[S_SQUARE]][k] <= d16[2*k+1];
      end
  end

  // ---------------------------------------------------------------- norm and reciprocal square root

  logic [30:0] norm_sum;
  logic [30:0] norm_sum_q;
  logic [2:0]  root_shift;
  logic [23:0] root_in;
  logic [11:0] root;
  logic [10:0] scale;

  assign norm_sum = 31'($signed(mul_p_re[0])) + 31'($signed(mul_p_re[1]))
                  + 31'($signed(mul_p_re[2])) + 31'($signed(mul_p_re[3]));

  // The sum is registered before its shift is chosen
  always_ff @(posedge clk) begin
    norm_sum_q <= norm_sum;
  end

  always_comb begin
    if (norm_sum_q[30])
      root_shift = 3'd4;
    else if (|norm_sum_q[29:28])
      root_shift = 3'd3;
    else if (|norm_sum_q[27:26])
      root_shift = 3'd2;
    else if (|norm_sum_q[25:24])
      root_shift = 3'd1;
    else
      root_shift = 3'd0;
  end

  always_ff @(posedge clk) begin
    root_in <= 24'(norm_sum_q >> (2 * root_shift));
    if (token[S_ROOT_SHIFT])
      root_shift_slot[token_slot[S_ROOT_SHIFT]] <= root_shift;
  end

  part_isqrt #(
    .ROOT_BITS      (12),
    .BITS_PER_STAGE (ROOT_BITS_PER_STAGE)
  ) u_isqrt (
    .clk      (clk),
    .radicand (root_in),
    .root     (root)
  );

  // rs = (2^22 - 1) / sq, whose numerator bits below the first remainder are ones
  part_divider #(
    .QUOTIENT_BITS  (11),
    .DIVISOR_WIDTH  (12),
    .BITS_PER_STAGE (DIV_BITS_PER_STAGE),
    .FILL           (1'b1)
  ) u_div_scale (
    .clk       (clk),
    .divisor   (root),
    .remainder (12'd2047),
    .quotient  (scale)
  );

  // ---------------------------------------------------------------- new vector

  logic [3:0]  vector_shift;
  logic [14:0] vector_new [8];
  logic        vector_ok;
  logic        vector_slot_ok;

  logic [4:0]  vector_age;

  // Per-slot fields of the vector are looked up a stage ahead
  always_ff @(posedge clk) begin
    vector_shift <= 4'd10 + 4'(root_shift_slot[token_slot[S_VECTOR - 1]]);
    if (age_slot[token_slot[S_VECTOR - 1]] > 8'd31)
      vector_age <= 5'd31;
    else
      vector_age <= age_slot[token_slot[S_VECTOR - 1]][4:0];
  end

  assign vector_slot_ok = token_slot[S_VECTOR] ? write_ok_b : write_ok_a;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      vector_new[2*k]   = saturate_29_to_15($signed(mul_p_re[k]) >>> vector_shift);
      vector_new[2*k+1] = saturate_29_to_15($signed(mul_p_im[k]) >>> vector_shift);
    end
  end

  function automatic logic [14:0] saturate_29_to_15(input logic signed [28:0] value);
    if (value > 29'sd16383)
      return 15'h3fff;
    else if (value < -29'sd16384)
      return 15'h4000;
    else
      return value[14:0];
  endfunction

  logic [14:0] vector_keep [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      vector_keep[i] <= vector_new[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      vector_ok <= 1'b0;
    else
      vector_ok <= token[S_VECTOR] && vector_slot_ok;
  end

  always_comb begin
    vector_push = token[S_VECTOR] && vector_slot_ok;
    vector_data = '0;
    for (int k = 0; k < 4; k++) begin
      vector_data[24*k +: 12]    = vector_new[2*k][14:3];
      vector_data[24*k+12 +: 12] = vector_new[2*k+1][14:3];
    end
    vector_data[98:96]  = token_slot[S_VECTOR] ? station_b : station_a;
    vector_data[103:99] = local_group;
    vector_data[108:104] = vector_age;
  end

  // ---------------------------------------------------------------- multipliers

  always_comb begin
    mul_a_re = '0;
    mul_a_im = '0;
    mul_b_re = '0;
    mul_b_im = '0;
    mul_mode = '0;
    for (int k = 0; k < 4; k++) begin
      if (token[S_STEP]) begin
        mul_a_re[k] = grad_norm[2*k];
        mul_a_im[k] = grad_norm[2*k+1];
        mul_b_re[k] = {1'b0, weight};
        mul_mode[k] = CMUL_AB;
      end
      if (token[S_CAL]) begin
        mul_a_re[k] = channel_new[2*k][23:8];
        mul_a_im[k] = channel_new[2*k+1][23:8];
        mul_b_re[k] = cal_re[k];
        mul_b_im[k] = cal_im[k];
        mul_mode[k] = CMUL_CONJ_AB;
      end
      if (token[S_PROJECT]) begin
        mul_a_re[k] = d16[2*k];
        mul_a_im[k] = d16[2*k+1];
        mul_b_re[k] = start_re[k];
        mul_b_im[k] = start_im[k];
        mul_mode[k] = CMUL_CONJA_B;
      end
      if (token[S_ITERATE] && !floor_q) begin
        mul_a_re[k] = d16_re_slot[token_slot[S_ITERATE]][k];
        mul_a_im[k] = d16_im_slot[token_slot[S_ITERATE]][k];
        mul_b_re[k] = s_norm_re;
        mul_b_im[k] = s_norm_im;
        mul_mode[k] = CMUL_AB;
      end
      if (token[S_SQUARE]) begin
        mul_a_re[k] = d16[2*k];
        mul_a_im[k] = d16[2*k+1];
        mul_b_re[k] = d16[2*k][15:4];
        mul_b_im[k] = d16[2*k+1][15:4];
        mul_mode[k] = CMUL_AB_CONJ;
      end
      if (token[S_SCALE]) begin
        mul_a_re[k] = u_re_slot[token_slot[S_SCALE]][k];
        mul_a_im[k] = u_im_slot[token_slot[S_SCALE]][k];
        mul_b_re[k] = {1'b0, scale};
        mul_mode[k] = CMUL_AB;
      end
    end
  end

  // ---------------------------------------------------------------- entry store

  logic floor_write;
  logic floor_slot_ok;

  assign floor_slot_ok = token_slot[S_ITERATE] ? write_ok_b : write_ok_a;
  assign floor_write   = token[S_ITERATE] && floor_q && floor_slot_ok;
  assign floor_hit     = floor_write;

  // Tokens run a stage apart, so each memory has at most one access a cycle
  always_comb begin
    h_slot = token_slot[S_CAL];
    if (token[S_FETCH])
      h_slot = token_slot[S_FETCH];
    v_slot = token_slot[S_WRITE];
    if (token[S_STORED])
      v_slot = token_slot[S_STORED];
    if (token[S_ITERATE])
      v_slot = token_slot[S_ITERATE];
  end

  assign h_read    = token[S_FETCH];
  assign h_write   = token[S_CAL] && (token_slot[S_CAL] ? write_ok_b : write_ok_a);
  assign v_read    = token[S_STORED];
  assign v_write   = floor_write || (token[S_WRITE] && vector_ok);
  assign valid_set = v_write;

  property one_h_access;
    @(posedge clk) disable iff (!rst_n) $onehot0({token[S_FETCH], token[S_CAL]});
  endproperty
  assert property (one_h_access);

  property one_v_access;
    @(posedge clk) disable iff (!rst_n) $onehot0({token[S_STORED], token[S_ITERATE], token[S_WRITE]});
  endproperty
  assert property (one_v_access);

  // Floor keeps D16 >> 1 as the stored vector
  always_comb begin
    v_wdata = '0;
    if (token[S_WRITE]) begin
      for (int k = 0; k < 4; k++) begin
        v_wdata[30*k +: 15]    = vector_keep[2*k];
        v_wdata[30*k+15 +: 15] = vector_keep[2*k+1];
      end
      v_wdata[127:120] = age_slot[token_slot[S_WRITE]];
    end else begin
      for (int k = 0; k < 4; k++) begin
        v_wdata[30*k +: 15]    = d16_re_slot[token_slot[S_ITERATE]][k][15:1];
        v_wdata[30*k+15 +: 15] = d16_im_slot[token_slot[S_ITERATE]][k][15:1];
      end
      v_wdata[127:120] = age_slot[token_slot[S_ITERATE]];
    end
  end

endmodule
