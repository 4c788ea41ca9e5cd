// Fully associative micro-TLB in flops, searched by every lane in one cycle.
module mmu_utlb
  import mmu_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int LANES   = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // LOOKUP, combinational
  input  logic [LANES-1:0][19:0]        lookup_vpn,
  output logic [LANES-1:0]              lookup_hit,
  output logic [LANES-1:0][ENTRIES-1:0] lookup_hits,
  output tlb_entry_t [LANES-1:0]        lookup_entry,

  // REFILL, written at the edge and visible to the next lookup
  input  logic                          refill_valid,
  input  tlb_entry_t                    refill_entry,

  // INVALIDATION
  input  mmu_inval_t                    inval,       // all, nonglobal or page
  input  logic [ENTRIES-1:0]            clear_mask,  // entries that faulting lookups hit

  // INSPECTION, combinational
  input  logic [5:0]                    inspect_index,
  output logic                          inspect_valid,
  output tlb_entry_t                    inspect_entry
);

  logic [ENTRIES-1:0]       valid;
  tlb_entry_t [ENTRIES-1:0] entries;

  // ENTRIES
  mmu_utlb_array #(
    .ENTRIES (ENTRIES)
  ) u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid),
    .entries      (entries),
    .refill_valid (refill_valid),
    .refill_entry (refill_entry),
    .inval        (inval),
    .clear_mask   (clear_mask)
  );

  // LOOKUPS
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    mmu_utlb_match #(
      .ENTRIES (ENTRIES)
    ) u_match (
      .vpn     (lookup_vpn[l]),
      .valid   (valid),
      .entries (entries),
      .hit     (lookup_hit[l]),
      .hits    (lookup_hits[l]),
      .entry   (lookup_entry[l])
    );
  end

  // INSPECTION
  // An invalid entry reads as zero, so no stale or unwritten payload is shown.
  always_comb begin
    inspect_valid = 1'b0;
    inspect_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (inspect_index == 6'(e)) begin
        inspect_valid = valid[e];
        inspect_entry = valid[e] ? entries[e] : '0;
      end
    end
  end

endmodule
