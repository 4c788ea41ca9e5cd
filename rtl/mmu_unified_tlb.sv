// Unified TLB: four SRAM ways of 256 sets, valid and global bits in flops beside them.
module mmu_unified_tlb
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // MACRO ACCESS, one a cycle
  input  logic        read_valid,       // read every way of set
  input  logic [11:0] read_tag,         // compared with the words in the next cycle
  input  logic        read_by_way,      // select read_way instead of comparing tags
  input  logic [1:0]  read_way,
  input  logic [7:0]  read_set,
  input  logic        write_valid,      // write write_way of write_set
  input  logic [1:0]  write_way,
  input  logic [7:0]  write_set,
  input  tlb_entry_t  write_entry,      // vpn[19:8] is stored as the tag
  input  logic        write_bad_parity,

  // INVALIDATION
  input  mmu_inval_t  inval,

  // RESULT OF A READ, registered at the end of the data cycle
  output logic [3:0]  way_match,        // valid and tag equal, parity not yet considered
  output logic [3:0]  way_error,        // matching ways with bad parity, dropped at the next edge
  output logic [3:0]  way_valid,
  output logic        hit,              // a matching way with good parity
  output tlb_entry_t  entry             // the hit way, or read_way; vpn is {tag, set}
);

  // WORD LAYOUT
  // The global bit is stored in the word as well, so a result needs no read of
  // the global flops. Those serve the non-global invalidation alone.
  localparam int TAG_LSB    = 0;
  localparam int PFN_LSB    = 12;
  localparam int US_BIT     = 32;
  localparam int RW_BIT     = 33;
  localparam int DIRTY_BIT  = 34;
  localparam int PCD_BIT    = 35;
  localparam int PWT_BIT    = 36;
  localparam int GLOBAL_BIT = 37;
  localparam int PARITY_BIT = 38;

  logic [3:0][63:0]  rdata;
  logic [63:0]       wdata;
  logic [37:0]       payload;
  logic [3:0]        way_ce;

  logic              read_q;
  logic [7:0]        set_q;
  logic [11:0]       tag_q;
  logic              by_way_q;
  logic [1:0]        way_q;

  logic [3:0][255:0] valid_bits;
  logic [3:0][255:0] global_bits;
  logic [3:0][255:0] valid_next;
  logic [255:0]      set_select;
  logic [255:0]      read_select;
  logic [255:0]      page_select;

  logic [3:0]        valid_now;
  logic [3:0]        match_now;
  logic [3:0]        error_now;
  logic [3:0]        select_now;
  logic [63:0]       word_now;

  // WRITE WORD
  assign payload[PFN_LSB-1:TAG_LSB]    = write_entry.vpn[19:8];
  assign payload[US_BIT-1:PFN_LSB]     = write_entry.pfn;
  assign payload[US_BIT]               = write_entry.us;
  assign payload[RW_BIT]               = write_entry.rw;
  assign payload[DIRTY_BIT]            = write_entry.dirty;
  assign payload[PCD_BIT]              = write_entry.pcd;
  assign payload[PWT_BIT]              = write_entry.pwt;
  assign payload[GLOBAL_BIT]           = write_entry.global_page;
  assign wdata[PARITY_BIT-1:0]         = payload;
  assign wdata[PARITY_BIT]             = (^payload) ^ write_bad_parity;
  assign wdata[63:PARITY_BIT+1]        = '0;

  // WAY MACROS
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_ce[w] = read_valid | (write_valid & (write_way == 2'(w)));

    mmu_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (way_ce[w]),
      .we    (write_valid),
      .addr  (write_valid ? write_set : read_set),
      .wdata (wdata),
      .rdata (rdata[w])
    );
  end

  // READ ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      set_q    <= read_set;
      tag_q    <= read_tag;
      by_way_q <= read_by_way;
      way_q    <= read_way;
    end
  end

  // COMPARE AND WAY SELECT
  // Parity masks the select, so a corrupted word whose tag happens to match
  // never reaches the result beside the true way.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid_now[w]  = valid_bits[w][set_q];
      match_now[w]  = read_q & ~by_way_q & valid_now[w] & (rdata[w][PFN_LSB-1:TAG_LSB] == tag_q);
      error_now[w]  = match_now[w] & (^rdata[w][PARITY_BIT:0]);
      select_now[w] = by_way_q ? (way_q == 2'(w)) : (match_now[w] & ~error_now[w]);
    end
    word_now = '0;
    for (int w = 0; w < 4; w++) begin
      word_now = word_now | (rdata[w] & {64{select_now[w]}});
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_match <= '0;
      way_error <= '0;
      hit       <= 1'b0;
    end else begin
      way_match <= match_now;
      way_error <= error_now;
      hit       <= |(match_now & ~error_now);
    end
  end

  always_ff @(posedge clk) begin
    way_valid         <= valid_now;
    entry.vpn         <= {word_now[PFN_LSB-1:TAG_LSB], set_q};
    entry.pfn         <= word_now[US_BIT-1:PFN_LSB];
    entry.us          <= word_now[US_BIT];
    entry.rw          <= word_now[RW_BIT];
    entry.dirty       <= word_now[DIRTY_BIT];
    entry.pcd         <= word_now[PCD_BIT];
    entry.pwt         <= word_now[PWT_BIT];
    entry.global_page <= word_now[GLOBAL_BIT];
  end

  // VALID AND GLOBAL BITS
  // A way with bad parity is dropped at the edge after its result, unless a write
  // to it lands at that edge. An invalidation wins over both.
  assign set_select  = 256'd1 << write_set;
  assign page_select = 256'd1 << inval.vpn[7:0];
  assign read_select = 256'd1 << set_q;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid_next[w] = valid_bits[w] & ~(read_select & {256{way_error[w]}});
      if (write_valid && (write_way == 2'(w))) begin
        valid_next[w] = valid_next[w] | set_select;
      end
      if (inval.valid && inval.all) begin
        valid_next[w] = '0;
      end
      if (inval.valid && inval.nonglobal) begin
        valid_next[w] = valid_next[w] & global_bits[w];
      end
      if (inval.valid && inval.page) begin
        valid_next[w] = valid_next[w] & ~page_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      valid_bits <= valid_next;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_global
    always_ff @(posedge clk) begin
      if (write_valid && (write_way == 2'(w))) begin
        global_bits[w][write_set] <= write_entry.global_page;
      end
    end
  end

endmodule
