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

  localparam int PRODUCT_WIDTH = CMUL_A_WIDTH + CMUL_B_WIDTH;

  // ---------------------------------------------------------------- products

  logic signed [PRODUCT_WIDTH-1:0] real_real;
  logic signed [PRODUCT_WIDTH-1:0] imag_imag;
  logic signed [PRODUCT_WIDTH-1:0] imag_real;
  logic signed [PRODUCT_WIDTH-1:0] real_imag;
  logic                            subtract_ii;
  logic                            negate_ir;
  logic                            negate_ri;

  always_ff @(posedge clk) begin
    real_real   <= a_re * b_re;
    imag_imag   <= a_im * b_im;
    imag_real   <= a_im * b_re;
    real_imag   <= a_re * b_im;
    subtract_ii <= (mode == CMUL_AB) || (mode == CMUL_CONJ_AB);
    negate_ir   <= (mode == CMUL_CONJA_B) || (mode == CMUL_CONJ_AB);
    negate_ri   <= (mode == CMUL_AB_CONJ) || (mode == CMUL_CONJ_AB);
  end

  // ---------------------------------------------------------------- final addition

  // Each negated product enters inverted with its +1 folded into the sum, so
  // conj(A * B) needs no separate negation after the adder.
  logic signed [CMUL_P_WIDTH-1:0] rr_term;
  logic signed [CMUL_P_WIDTH-1:0] ii_term;
  logic signed [CMUL_P_WIDTH-1:0] ir_term;
  logic signed [CMUL_P_WIDTH-1:0] ri_term;
  logic [1:0]                     im_carry;

  always_comb begin
    rr_term  = CMUL_P_WIDTH'(real_real);
    ii_term  = CMUL_P_WIDTH'(imag_imag);
    ir_term  = CMUL_P_WIDTH'(imag_real);
    ri_term  = CMUL_P_WIDTH'(real_imag);
    ii_term  = subtract_ii ? ~ii_term : ii_term;
    ir_term  = negate_ir ? ~ir_term : ir_term;
    ri_term  = negate_ri ? ~ri_term : ri_term;
    im_carry = 2'(negate_ir) + 2'(negate_ri);
  end

  always_ff @(posedge clk) begin
    p_re <= rr_term + ii_term + CMUL_P_WIDTH'(subtract_ii);
    p_im <= ir_term + ri_term + CMUL_P_WIDTH'(im_carry);
  end

endmodule
