// ============================================================================
// svt_sram_256x128.sv  Single-port 256 x 128 SRAM with registered read
// ============================================================================

module svt_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] ram_rdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  // Read data is registered at the macro, so no logic follows its slow
  // clock-to-output. A word is therefore ready two cycles after its read.
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

endmodule
