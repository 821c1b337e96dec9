// ============================================================================
// scan_shift_tb.sv  Shift test through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------- settings

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  EXTRA_CYCLES    = 32;
  localparam int  CHAINS          = `SCAN_CHAINS;
  localparam int  MAX_LENGTH      = 1024;

  logic              clk = 1'b0;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------- DUT

  // Functional inputs are held low; in shift every flop takes SI.
`ifdef SCAN_TOP
  hati_svt dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .axi_clk_out   (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .dec_valid     (1'b0),
    .dec_ready     (),
    .dec_data      ('0),
    .pre_valid     (),
    .pre_ready     (1'b0),
    .pre_data      (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  svt_part dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ti_valid        (1'b0),
    .ti_data         ('0),
    .ti_cal          ('0),
    .ti_credit       (),
    .vo_valid        (),
    .vo_data         (),
    .vo_ready        (1'b0),
    .cfg_enable      (1'b0),
    .cfg_mu          ('0),
    .cfg_flush       (1'b0),
    .cfg_flush_mask  ('0),
    .st_busy         (),
    .st_group        (),
    .st_err_drop     (),
    .st_err_conflict (),
    .st_err_abort    (),
    .st_err_floor    (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ---------------------------------------------------------------- expected chains

  // One line a chain: index, flops, inversions along the chain
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    index;
    int    flops;
    int    inversions;
    automatic int listed = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d", index, flops, inversions) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "bad chain line %0d %0d %0d", index, flops, inversions);
      length[index]   = flops;
      inverted[index] = inversions[0];
      longest         = (flops > longest) ? flops : longest;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS)
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, listed, CHAINS);
  end

  // ---------------------------------------------------------------- shift

  bit [2*MAX_LENGTH+EXTRA_CYCLES-1:0] pattern [CHAINS];
  int cycles;
  int compared;
  int mismatches;
  int unknowns;
  int low_fails;

  initial begin
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    #1;
    cycles = 2 * longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $urandom();

    // Bit k goes in ahead of rising edge k and leaves a chain of n flops
    // ahead of rising edge k + n.
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          compared++;
          if ($isunknown(scan_out[chain])) begin
            unknowns++;
            if (unknowns <= 5)
              $display("chain %0d step %0d: scan_out is unknown", chain, step);
          end else if (scan_out[chain] !== (pattern[chain][step - length[chain]] ^ inverted[chain])) begin
            mismatches++;
            if (mismatches <= 5)
              $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain],
                       pattern[chain][step - length[chain]] ^ inverted[chain]);
          end
        end
        scan_in[chain] = pattern[chain][step];
      end
    end

    // Outside scan_mode every output is forced low
    @(negedge clk);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== 1'b0)
        low_fails++;

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_mismatches %0d", mismatches);
    $display("FIGURE scan_unknown_bits %0d", unknowns);
    $display("FIGURE scan_out_high_outside_test %0d", low_fails);
    if (compared == 0)
      $error("no bit was compared");
    if (mismatches || unknowns)
      $error("%0d mismatched and %0d unknown bits at scan_out", mismatches, unknowns);
    if (low_fails)
      $error("%0d scan outputs are not low outside scan_mode", low_fails);
    $display("SCAN DONE");
    $finish;
  end

endmodule
