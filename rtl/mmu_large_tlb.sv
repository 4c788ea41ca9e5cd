// Sixteen 4 MB translations in flops, searched beside the unified TLB.
module mmu_large_tlb
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEARCH, every cycle
  input  logic [9:0]  key,              // VPN[19:10]
  input  logic        read_by_index,    // select read_index instead of searching
  input  logic [3:0]  read_index,

  // RESULT, registered
  output logic        hit,
  output logic        entry_valid,      // the selected entry is valid
  output tlb_entry_t  entry,            // vpn {key, 0}, pfn {frame, 0}

  // WRITE UNDER THE CURRENT KEY
  input  logic        write_valid,      // a matching entry, else a free one, else round robin
  input  tlb_entry_t  write_entry,      // pfn[19:10] and the attributes are taken

  // INVALIDATION
  input  mmu_inval_t  inval
);

  typedef struct packed {
    logic [9:0] key;
    logic [9:0] frame;
    logic       us;
    logic       rw;
    logic       dirty;
    logic       pcd;
    logic       pwt;
    logic       global_page;
  } large_entry_t;

  localparam int ENTRY_BITS = 26;

  large_entry_t [15:0] entries;
  large_entry_t        write_data;
  large_entry_t        selected;
  logic [15:0]         valid_bits;
  logic [15:0]         global_bits;
  logic [15:0]         match;
  logic [15:0]         page_match;
  logic [15:0]         free;
  logic [15:0]         first_free;
  logic [15:0]         victim;
  logic [15:0]         select;
  logic [15:0]         write_select;
  logic [15:0]         entry_clk;
  logic [15:0]         rotate;

  // SEARCH AND SELECT
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i]       = valid_bits[i] & (entries[i].key == key);
      page_match[i]  = entries[i].key == inval.vpn[19:10];
      global_bits[i] = entries[i].global_page;
    end
  end

  assign select = read_by_index ? (16'd1 << read_index) : match;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 16; i++) begin
      selected = selected | (entries[i] & {ENTRY_BITS{select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= |match;
    end
  end

  always_ff @(posedge clk) begin
    entry_valid       <= |(valid_bits & select);
    entry.vpn         <= {selected.key, 10'd0};
    entry.pfn         <= {selected.frame, 10'd0};
    entry.us          <= selected.us;
    entry.rw          <= selected.rw;
    entry.dirty       <= selected.dirty;
    entry.pcd         <= selected.pcd;
    entry.pwt         <= selected.pwt;
    entry.global_page <= selected.global_page;
  end

  // VICTIM
  assign free = ~valid_bits;

  always_comb begin
    first_free = '0;
    for (int i = 15; i >= 0; i--) begin
      if (free[i]) begin
        first_free = 16'd1 << i;
      end
    end
  end

  always_comb begin
    if (|match) begin
      victim = match;
    end else if (|free) begin
      victim = first_free;
    end else begin
      victim = rotate;
    end
  end

  // An invalidation at the same edge drops the write, payload included.
  assign write_select = victim & {16{write_valid & ~inval.valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 16'd1;
    end else if (write_valid && !inval.valid && !(|match) && !(|free)) begin
      rotate <= {rotate[14:0], rotate[15]};
    end
  end

  // ENTRY PAYLOAD, one clock gate per entry
  assign write_data.key         = key;
  assign write_data.frame       = write_entry.pfn[19:10];
  assign write_data.us          = write_entry.us;
  assign write_data.rw          = write_entry.rw;
  assign write_data.dirty       = write_entry.dirty;
  assign write_data.pcd         = write_entry.pcd;
  assign write_data.pwt         = write_entry.pwt;
  assign write_data.global_page = write_entry.global_page;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    large_entry_t payload;

    always_ff @(posedge entry_clk[i]) begin
      payload <= write_data;
    end

    assign entries[i] = payload;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (inval.valid && inval.all) begin
      valid_bits <= '0;
    end else if (inval.valid) begin
      valid_bits <= valid_bits
                  & ~({16{inval.nonglobal}} & ~global_bits)
                  & ~({16{inval.page}} & page_match);
    end else begin
      valid_bits <= valid_bits | write_select;
    end
  end

endmodule
