// Next-page stager: eight translations ahead of sequential streams.
module mmu_stager
  import mmu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // LOOKUP, combinational
  input  logic [LANES-1:0][19:0]  lookup_vpn,
  output logic [LANES-1:0]        lookup_hit,
  output logic [LANES-1:0][7:0]   lookup_hits,
  output tlb_entry_t [LANES-1:0]  lookup_entry,

  // FILL, written at the edge and visible to the next lookup
  input  logic                    fill_valid,
  input  tlb_entry_t              fill_entry,

  // INVALIDATION
  input  mmu_inval_t              inval,
  input  logic [7:0]              clear_mask
);

  logic [7:0]       valid;
  tlb_entry_t [7:0] entries;

  // ENTRIES
  mmu_utlb_array #(
    .ENTRIES (8)
  ) u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid),
    .entries      (entries),
    .refill_valid (fill_valid),
    .refill_entry (fill_entry),
    .inval        (inval),
    .clear_mask   (clear_mask)
  );

  // LOOKUPS
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    mmu_utlb_match #(
      .ENTRIES (8)
    ) u_match (
      .vpn     (lookup_vpn[l]),
      .valid   (valid),
      .entries (entries),
      .hit     (lookup_hit[l]),
      .hits    (lookup_hits[l]),
      .entry   (lookup_entry[l])
    );
  end

endmodule
