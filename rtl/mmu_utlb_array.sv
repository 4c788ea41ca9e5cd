// Translation entries in flops with refill, invalidation and clear by mask.
module mmu_utlb_array
  import mmu_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // CONTENTS, to the lookups
  output logic [ENTRIES-1:0]        valid,
  output tlb_entry_t [ENTRIES-1:0]  entries,

  // REFILL
  input  logic                      refill_valid,
  input  tlb_entry_t                refill_entry,

  // INVALIDATION
  input  mmu_inval_t                inval,
  input  logic [ENTRIES-1:0]        clear_mask
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]      refill_match;
  logic [ENTRIES-1:0]      first_free;
  logic [ENTRIES-1:0]      victim;
  logic [ENTRIES-1:0]      target;
  logic [ENTRIES-1:0]      write;
  logic [ENTRIES-1:0]      clear;
  logic                    any_match;
  logic                    any_free;
  logic                    refill_taken;
  logic [POINTER_BITS-1:0] pointer;

  // REFILL TARGET
  // An entry that already holds the page is overwritten, so no duplicate appears.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      refill_match[e] = valid[e] & (entries[e].vpn == refill_entry.vpn);
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_free[e] = ~valid[e] & ~found;
      found = found | ~valid[e];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      victim[e] = pointer == POINTER_BITS'(e);
    end
  end

  assign any_match = |refill_match;
  assign any_free  = ~&valid;

  always_comb begin
    if (any_match) begin
      target = refill_match;
    end else if (any_free) begin
      target = first_free;
    end else begin
      target = victim;
    end
  end

  // An invalidation at the same edge drops the refill, which may carry the old translation.
  assign refill_taken = refill_valid & ~inval.valid;
  assign write        = refill_taken ? target : '0;

  // INVALIDATION
  // An entry may be a 4 KB piece of a 4 MB page and carries no page size, so a page event drops
  // every entry of its 4 MB region.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      clear[e] = clear_mask[e];
      if (inval.valid) begin
        if (inval.all) begin
          clear[e] = 1'b1;
        end
        if (inval.nonglobal & ~entries[e].global_page) begin
          clear[e] = 1'b1;
        end
        if (inval.page & (entries[e].vpn[19:10] == inval.vpn[19:10])) begin
          clear[e] = 1'b1;
        end
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | write) & ~clear;
    end
  end

  // ROUND-ROBIN VICTIM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (refill_taken & ~any_match & ~any_free) begin
      if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       gated_clk;
    tlb_entry_t payload;

    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      payload <= refill_entry;
    end

    assign entries[e] = payload;
  end

endmodule
