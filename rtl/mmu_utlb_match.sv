// One lookup of a page number against every entry, with a one-hot AND-OR select.
module mmu_utlb_match
  import mmu_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic [19:0]               vpn,
  input  logic [ENTRIES-1:0]        valid,
  input  tlb_entry_t [ENTRIES-1:0]  entries,
  output logic                      hit,
  output logic [ENTRIES-1:0]        hits,
  output tlb_entry_t                entry
);

  // MATCH
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hits[e] = valid[e] & ~|(entries[e].vpn ^ vpn);
    end
  end

  assign hit = |hits;

  // SELECT
  // The page number of a hit is the one searched for, so it is not selected from the entries.
  always_comb begin
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | (hits[e] ? entries[e] : '0);
    end
    entry.vpn = hit ? vpn : '0;
  end

endmodule
