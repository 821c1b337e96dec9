// ============================================================================
// svt_egress.sv  Column arbiter, group restore and precoder port
// ============================================================================

module svt_egress
  import svt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    column_valid,
  input  logic [3:0][VO_WIDTH:0]        column_data,
  output logic [3:0]                    column_ready,

  output logic                          pre_valid,
  input  logic                          pre_ready,
  output logic [PRE_WIDTH-1:0]          pre_data,

  input  logic [7:0]                    vo_valid,
  output logic                          vector_sent,
  output logic                          activity,
  output logic                          busy
);

  // ---------------------------------------------------------------- column inputs

  logic [3:0]               input_valid;
  logic [3:0]               input_ready;
  logic [3:0][VO_WIDTH:0]   input_data;

  for (genvar c = 0; c < 4; c++) begin : g_column
    svt_skid #(.WIDTH(VO_WIDTH + 1)) u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (column_valid[c]),
      .in_ready  (column_ready[c]),
      .in_data   (column_data[c]),
      .out_valid (input_valid[c]),
      .out_ready (input_ready[c]),
      .out_data  (input_data[c])
    );
  end

  // ---------------------------------------------------------------- round robin

  logic [1:0]  last_column;
  logic [1:0]  chosen_column;
  logic        chosen_valid;
  logic        port_in_ready;
  logic        port_in_fire;

  always_comb begin
    chosen_column = last_column;
    chosen_valid  = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (input_valid[2'(last_column + 2'(step))]) begin
        chosen_column = 2'(last_column + 2'(step));
        chosen_valid  = 1'b1;
      end
    end
  end

  assign port_in_fire = chosen_valid & port_in_ready;

  always_comb begin
    input_ready = 4'd0;
    input_ready[chosen_column] = port_in_fire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column <= 2'd3;
    end else if (port_in_fire) begin
      last_column <= chosen_column;
    end
  end

  // ---------------------------------------------------------------- group restore

  // Column c holds partition c (north) and c + 4 (south), and
  // g = 8 l + ((p - l) mod 8) undoes the rotated deal.
  logic [VO_WIDTH:0]     chosen_data;
  logic [2:0]            partition;
  logic [4:0]            local_group;
  logic [2:0]            group_low;
  logic [PRE_WIDTH-1:0]  vector_word;

  assign chosen_data = input_data[chosen_column];
  assign partition   = {chosen_data[VO_WIDTH], chosen_column};
  assign local_group = chosen_data[103:99];
  assign group_low   = partition - local_group[2:0];
  assign vector_word = {chosen_data[108:104], local_group, group_low, chosen_data[98:0]};

  // ---------------------------------------------------------------- port register

  svt_skid #(.WIDTH(PRE_WIDTH)) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (chosen_valid),
    .in_ready  (port_in_ready),
    .in_data   (vector_word),
    .out_valid (pre_valid),
    .out_ready (pre_ready),
    .out_data  (pre_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_sent <= 1'b0;
    end else begin
      vector_sent <= pre_valid & pre_ready;
    end
  end

  // ---------------------------------------------------------------- gate activity

  assign busy     = |input_valid | ~&column_ready | pre_valid | ~port_in_ready;
  assign activity = busy | |column_valid | |vo_valid;

endmodule
