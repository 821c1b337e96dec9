// ============================================================================
// part_cmul.sv  Pipelined 16 x 12 complex multiplier
// ============================================================================

module part_cmul
  import svt_pkg::*;
(
  input  logic                           clk,
  input  logic signed [CMUL_A_WIDTH-1:0] a_re,
  input  logic signed [CMUL_A_WIDTH-1:0] a_im,
  input  logic signed [CMUL_B_WIDTH-1:0] b_re,
  input  logic signed [CMUL_B_WIDTH-1:0] b_im,
  input  logic [1:0]                     mode,
  output logic signed [CMUL_P_WIDTH-1:0] p_re,
  output logic signed [CMUL_P_WIDTH-1:0] p_im
);

  localparam int TERM_WIDTH = CMUL_A_WIDTH + 1;

  // ---------------------------------------------------------------- operands

  // The operands are registered as they arrive, with each product's sign
  // folded into its own copy of A. The copies take one more bit, because
  // -(-32768) does not fit in 16.
  logic signed [TERM_WIDTH-1:0]   a_rr_q;
  logic signed [TERM_WIDTH-1:0]   a_ii_q;
  logic signed [TERM_WIDTH-1:0]   a_ir_q;
  logic signed [TERM_WIDTH-1:0]   a_ri_q;
  logic signed [CMUL_B_WIDTH-1:0] b_re_q;
  logic signed [CMUL_B_WIDTH-1:0] b_im_q;
  logic signed [TERM_WIDTH-1:0]   a_re_wide;
  logic signed [TERM_WIDTH-1:0]   a_im_wide;
  logic                           subtract_ii;
  logic                           negate_ir;
  logic                           negate_ri;

  assign a_re_wide   = {a_re[CMUL_A_WIDTH-1], a_re};
  assign a_im_wide   = {a_im[CMUL_A_WIDTH-1], a_im};
  assign subtract_ii = (mode == CMUL_AB) || (mode == CMUL_CONJ_AB);
  assign negate_ir   = (mode == CMUL_CONJA_B) || (mode == CMUL_CONJ_AB);
  assign negate_ri   = (mode == CMUL_AB_CONJ) || (mode == CMUL_CONJ_AB);

  always_ff @(posedge clk) begin
    a_rr_q <= a_re_wide;
    a_ii_q <= subtract_ii ? -a_im_wide : a_im_wide;
    a_ir_q <= negate_ir ? -a_im_wide : a_im_wide;
    a_ri_q <= negate_ri ? -a_re_wide : a_re_wide;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // ---------------------------------------------------------------- sums of products

  logic signed [CMUL_P_WIDTH-1:0] real_real;
  logic signed [CMUL_P_WIDTH-1:0] imag_imag;
  logic signed [CMUL_P_WIDTH-1:0] imag_real;
  logic signed [CMUL_P_WIDTH-1:0] real_imag;

  always_comb begin
    real_real = a_rr_q * b_re_q;
    imag_imag = a_ii_q * b_im_q;
    imag_real = a_ir_q * b_re_q;
    real_imag = a_ri_q * b_im_q;
  end

  always_ff @(posedge clk) begin
    p_re <= real_real + imag_imag;
    p_im <= imag_real + real_imag;
  end

endmodule
