// Direct-mapped descriptor cache of 256 entries with parity, valid bits in flops.
module mmu_desc_cache (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP, answered in the next cycle
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_index,     // sel[10:3]
  input  logic [30:0]  lookup_tag,
  output logic         lookup_hit,
  output logic [63:0]  lookup_data,

  // FILL, not in a cycle with a lookup
  input  logic         fill_valid,
  input  logic [7:0]   fill_index,
  input  logic [30:0]  fill_tag,
  input  logic [63:0]  fill_data,

  // INVALIDATION
  input  logic         flush,            // drop every entry

  // PARITY
  input  logic         inject_arm,
  output logic         inject_used,
  output logic         parity_error
);

  // MACROS
  // The tag word holds the tag in bits 31:1 and even parity over tag and descriptor in bit 0.
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic        fill_parity;
  logic [31:0] tag_word;

  assign ram_ce      = lookup_valid || fill_valid;
  assign ram_addr    = fill_valid ? fill_index : lookup_index;
  assign fill_parity = (^fill_tag) ^ (^fill_data) ^ inject_arm;
  assign inject_used = fill_valid && inject_arm;

  mmu_sram_256x64 u_data (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (fill_valid),
    .addr  (ram_addr),
    .wdata (fill_data),
    .rdata (lookup_data)
  );

  mmu_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (fill_valid),
    .addr  (ram_addr),
    .wdata ({fill_tag, fill_parity}),
    .rdata (tag_word)
  );

  // LOOKUP ADDRESS AND TAG
  logic        pending_q;
  logic [7:0]  index_q;
  logic [30:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= lookup_valid && !fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      index_q <= lookup_index;
      tag_q   <= lookup_tag;
    end
  end

  // HIT AND PARITY CHECK
  logic [255:0] valid_q;
  logic         entry_valid;
  logic         parity_ok;

  assign entry_valid  = pending_q && valid_q[index_q];
  assign parity_ok    = !((^tag_word) ^ (^lookup_data));
  assign lookup_hit   = entry_valid && parity_ok && (tag_word[31:1] == tag_q);
  assign parity_error = entry_valid && !parity_ok;

  // VALID BITS
  // A flush wins over a fill. A parity error drops the entry it was found in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (flush) begin
      valid_q <= '0;
    end else begin
      if (parity_error) begin
        valid_q[index_q] <= 1'b0;
      end
      if (fill_valid) begin
        valid_q[fill_index] <= 1'b1;
      end
    end
  end

endmodule
