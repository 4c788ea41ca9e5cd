// Permission check of one page against a cached translation.
module mmu_lane_page
  import mmu_pkg::*;
#(
  parameter logic IS_STORE = 1'b0
) (
  input  tlb_entry_t entry,
  input  logic       user,           // CPL 3
  input  logic       write_protect,  // CR0.WP
  output logic       deny,           // protection page fault
  output logic       clean           // a store that must first set D
);

  assign deny  = (user & ~entry.us) | (IS_STORE & ~entry.rw & (user | write_protect));
  assign clean = IS_STORE & ~entry.dirty;

endmodule
