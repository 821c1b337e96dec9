// ============================================================================
// svt_skid.sv  Two-entry skid buffer with registered ready
// ============================================================================

module svt_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;

  assign in_ready  = ~skid_valid;
  assign in_fire   = in_valid & ~skid_valid;
  assign main_load = ~out_valid | out_ready;

  // ---------------------------------------------------------------- main entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (main_load) begin
      out_valid <= skid_valid | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (main_load && skid_valid) begin
      out_data <= skid_data;
    end else if (main_load && in_fire) begin
      out_data <= in_data;
    end
  end

  // ---------------------------------------------------------------- skid entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (main_load) begin
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (in_fire && !main_load) begin
      skid_data <= in_data;
    end
  end

endmodule
