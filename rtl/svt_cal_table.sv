// ============================================================================
// svt_cal_table.sv  Calibration table, 16 segments by 4 antennas
// ============================================================================

module svt_cal_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [3:0]  write_segment,
  input  logic [1:0]  write_antenna,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,

  input  logic [3:0]  read_segment,
  input  logic [1:0]  read_antenna,
  output logic [31:0] read_data,

  input  logic [3:0]  core_segment,
  output logic [95:0] core_coeffs
);

  // 1 + 0j: I = 0x400, Q = 0
  localparam logic [23:0] COEFF_ONE = 24'h000400;

  logic [15:0][95:0] table_q;
  logic [71:0]       staging_q;

  // ---------------------------------------------------------------- byte merge

  // A coefficient is {Q[11:0], I[11:0]}; the word holds I in 11:0, Q in 27:16
  logic [23:0] staged_old;
  logic [23:0] staged_new;
  logic [23:0] committed_old;
  logic [23:0] committed_new;
  logic [23:0] write_coeff;
  logic [23:0] write_mask;

  assign write_coeff = {write_data[27:16], write_data[11:0]};
  assign write_mask  = {{4{write_strobe[3]}}, {8{write_strobe[2]}},
                        {4{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    case (write_antenna)
      2'd0:    staged_old = staging_q[23:0];
      2'd1:    staged_old = staging_q[47:24];
      default: staged_old = staging_q[71:48];
    endcase
  end

  assign committed_old = table_q[write_segment][95:72];
  assign staged_new    = (staged_old & ~write_mask) | (write_coeff & write_mask);
  assign committed_new = (committed_old & ~write_mask) | (write_coeff & write_mask);

  // ---------------------------------------------------------------- staging

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_q <= {3{COEFF_ONE}};
    end else if (write_enable && write_antenna == 2'd0) begin
      staging_q[23:0] <= staged_new;
    end else if (write_enable && write_antenna == 2'd1) begin
      staging_q[47:24] <= staged_new;
    end else if (write_enable && write_antenna == 2'd2) begin
      staging_q[71:48] <= staged_new;
    end
  end

  // ---------------------------------------------------------------- table

  // The antenna-3 write commits the staged words with its own in one edge,
  // so the core never reads a half-written segment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_q <= {64{COEFF_ONE}};
    end else if (write_enable && write_antenna == 2'd3) begin
      table_q[write_segment] <= {committed_new, staging_q};
    end
  end

  // ---------------------------------------------------------------- reads

  logic [23:0] read_coeff;

  assign read_coeff  = table_q[read_segment][24*read_antenna +: 24];
  assign read_data   = {4'd0, read_coeff[23:12], 4'd0, read_coeff[11:0]};
  assign core_coeffs = table_q[core_segment];

endmodule
