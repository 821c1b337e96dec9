// ============================================================================
// part_store.sv  Entry SRAMs, valid bits and flush marks
// ============================================================================

module part_store
  import svt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Pair of the open group
  input  logic         fix_pair,
  input  logic [2:0]   fix_station_a,
  input  logic [2:0]   fix_station_b,
  input  logic [4:0]   fix_local_group,
  input  logic [2:0]   station_a,
  input  logic [2:0]   station_b,
  input  logic [4:0]   local_group,

  // Channel words for the tone pipeline
  output logic         h_load_a,
  output logic         h_load_b,
  output logic [127:0] h_pair_rdata,
  output logic         h_busy,

  // Refresh accesses
  input  logic         h_slot,
  input  logic         h_read,
  input  logic         h_write,
  input  logic [127:0] h_hi_wdata,
  input  logic [63:0]  h_lo_wdata,
  output logic [127:0] h_hi_rdata,
  output logic [63:0]  h_lo_rdata,
  input  logic         v_slot,
  input  logic         v_read,
  input  logic         v_write,
  input  logic [127:0] v_wdata,
  output logic [127:0] v_rdata,
  input  logic         valid_set,

  // Entry state of the pair
  output logic         entry_valid_a,
  output logic         entry_valid_b,
  output logic         write_ok_a,
  output logic         write_ok_b,

  // Flush
  input  logic         flush,
  input  logic [7:0]   flush_mask
);

  // ---------------------------------------------------------------- pair reads

  // Slot a is read in the cycle its pair is fixed, slot b in the next, and
  // the words reach the tone pipeline two cycles after each read
  logic       read_b;
  logic [7:0] pair_address;
  logic [7:0] h_slot_address;
  logic [7:0] v_slot_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_b   <= 1'b0;
      h_load_a <= 1'b0;
      h_load_b <= 1'b0;
    end else begin
      read_b   <= fix_pair;
      h_load_a <= read_b;
      h_load_b <= h_load_a;
    end
  end

  assign h_busy       = read_b || h_load_a || h_load_b;
  assign pair_address = fix_pair ? {fix_station_a, fix_local_group} : {station_b, local_group};
  assign h_slot_address = h_slot ? {station_b, local_group} : {station_a, local_group};
  assign v_slot_address = v_slot ? {station_b, local_group} : {station_a, local_group};

  // ---------------------------------------------------------------- valid bits

  logic [255:0] entry_valid;
  logic [255:0] flush_clear;
  logic [255:0] write_set;

  always_comb begin
    for (int e = 0; e < 256; e++)
      flush_clear[e] = flush && flush_mask[e / NUM_LOCAL];
    write_set = '0;
    write_set[v_slot_address] = valid_set;
  end

  // A flush in the cycle of a write-back wins, so its entry stays invalid
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid | write_set) & ~flush_clear;
  end

  // Both slots take their valid bits in the cycle of the pair decision,
  // before a flush of that cycle clears them, as the flush marks are taken
  always_ff @(posedge clk) begin
    if (fix_pair) begin
      entry_valid_a <= entry_valid[{fix_station_a, fix_local_group}];
      entry_valid_b <= entry_valid[{fix_station_b, fix_local_group}];
    end
  end

  // Invalid entries read as zero
  always_comb begin
    if ((h_load_a && entry_valid_a) || (h_load_b && entry_valid_b))
      h_pair_rdata = h_hi_rdata;
    else
      h_pair_rdata = '0;
  end

  // ---------------------------------------------------------------- flush marks

  logic mark_a;
  logic mark_b;
  logic hit_a;
  logic hit_b;

  assign hit_a = flush && flush_mask[station_a];
  assign hit_b = flush && flush_mask[station_b];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_a <= 1'b0;
      mark_b <= 1'b0;
    end else if (fix_pair) begin
      mark_a <= flush && flush_mask[fix_station_a];
      mark_b <= flush && flush_mask[fix_station_b];
    end else begin
      mark_a <= mark_a || hit_a;
      mark_b <= mark_b || hit_b;
    end
  end

  assign write_ok_a = !mark_a && !hit_a;
  assign write_ok_b = !mark_b && !hit_b;

  // ---------------------------------------------------------------- memories

  logic       h_enable;
  logic [7:0] h_address;

  assign h_enable  = fix_pair || read_b || h_read || h_write;
  assign h_address = (fix_pair || read_b) ? pair_address : h_slot_address;

  svt_sram_256x128 u_h_hi (
    .clk     (clk),
    .enable  (h_enable),
    .write   (h_write),
    .address (h_address),
    .wdata   (h_hi_wdata),
    .rdata   (h_hi_rdata)
  );

  svt_sram_256x64 u_h_lo (
    .clk     (clk),
    .enable  (h_read || h_write),
    .write   (h_write),
    .address (h_slot_address),
    .wdata   (h_lo_wdata),
    .rdata   (h_lo_rdata)
  );

  svt_sram_256x128 u_v (
    .clk     (clk),
    .enable  (v_read || v_write),
    .write   (v_write),
    .address (v_slot_address),
    .wdata   (v_wdata),
    .rdata   (v_rdata)
  );

  // Pair reads and refresh accesses never overlap, because a new pair is
  // fixed only after the previous group's write-back
  property single_access;
    @(posedge clk) disable iff (!rst_n) (fix_pair || read_b) |-> !(h_read || h_write);
  endproperty
  assert property (single_access);

endmodule
