// Core-domain status registers: parity counts, parity inject arms and inspection reads.
module mmu_core_regs
  import mmu_pkg::*;
#(
  parameter int UTLB_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PARITY ERRORS: 0 unified TLB, 1 page-directory cache, 2 descriptor cache
  input  logic [2:0]   parity_error,
  input  logic         parity_clear,
  output logic [23:0]  parity_count,

  // PARITY INJECTION
  input  logic [2:0]   inject_set,
  output logic [2:0]   inject_arm,
  input  logic [2:0]   inject_used,

  // INSPECTION REQUESTS
  input  logic         inspect_start,
  input  logic [11:0]  inspect_index,    // entry in 11:2, structure in 1:0
  output logic         inspect_done,     // one cycle, with the words below
  output logic [31:0]  inspect_tag,
  output logic [24:0]  inspect_data,     // frame in 24:5, U/S, R/W, D, PCD, PWT in 4:0

  // MICRO-TLB, combinational
  output logic [5:0]   utlb_inspect_index,
  input  logic         utlb_inspect_valid,
  input  tlb_entry_t   utlb_inspect_entry,

  // MISS UNIT
  output logic         miss_inspect_req,      // held until miss_inspect_done
  output logic [1:0]   miss_inspect_struct,
  output logic [9:0]   miss_inspect_index,
  input  logic         miss_inspect_done,
  input  logic         miss_inspect_valid,
  input  logic         miss_inspect_global,
  input  tlb_entry_t   miss_inspect_entry
);

  // PARITY COUNTERS
  for (genvar index = 0; index < 3; index++) begin : g_count
    logic [7:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_n || parity_clear) begin
        count_q <= '0;
      end else if (parity_error[index] && (count_q != 8'hFF)) begin
        count_q <= count_q + 8'd1;
      end
    end

    assign parity_count[8*index +: 8] = count_q;
  end

  // INJECT ARMS
  // A new arm wins over the use of an old one in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= '0;
    end else begin
      inject_arm <= inject_set | (inject_arm & ~inject_used);
    end
  end

  // INSPECTION SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    LOCAL,    // micro-TLB entry, or a structure or entry that does not exist
    REMOTE,   // 4 MB array or unified TLB through the miss unit
    DONE
  } state_t;

  state_t     state_q;
  logic [1:0] struct_q;
  logic [9:0] entry_q;
  logic       remote;

  assign remote = (inspect_index[1:0] == 2'd2) ||
                  ((inspect_index[1:0] == 2'd1) && (inspect_index[11:6] == 6'd0));

  always_ff @(posedge clk) begin
    if (inspect_start) begin
      struct_q <= inspect_index[1:0];
      entry_q  <= inspect_index[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:    if (inspect_start) state_q <= remote ? REMOTE : LOCAL;
        LOCAL:   state_q <= DONE;
        REMOTE:  if (miss_inspect_done) state_q <= DONE;
        default: state_q <= IDLE;
      endcase
    end
  end

  assign utlb_inspect_index  = entry_q[5:0];
  assign miss_inspect_req    = (state_q == REMOTE);
  assign miss_inspect_struct = struct_q;
  assign miss_inspect_index  = entry_q;
  assign inspect_done        = (state_q == DONE);

  // RESULT WORDS
  // An invalid entry reads as zero. A 4 MB entry shows page and frame bits 19:10 only.
  logic       utlb_present;
  logic       entry_valid;
  logic       entry_global;
  tlb_entry_t entry;
  logic [9:0] low_mask;
  logic       capture;
  logic       result_clk;

  assign utlb_present = (struct_q == 2'd0) && (entry_q < 10'(UTLB_ENTRIES)) && utlb_inspect_valid;
  assign entry_valid  = (state_q == REMOTE) ? miss_inspect_valid : utlb_present;
  assign entry        = (state_q == REMOTE) ? miss_inspect_entry : utlb_inspect_entry;
  assign entry_global = (state_q == REMOTE) ? miss_inspect_global : entry.global_page;
  assign low_mask     = (struct_q == 2'd1) ? 10'd0 : 10'h3FF;
  assign capture      = (state_q == LOCAL) || ((state_q == REMOTE) && miss_inspect_done);

  mmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic [21:0] tag_q;

  always_ff @(posedge result_clk) begin
    if (entry_valid) begin
      tag_q        <= {1'b1, entry_global, entry.vpn[19:10], entry.vpn[9:0] & low_mask};
      inspect_data <= {entry.pfn[19:10], entry.pfn[9:0] & low_mask,
                       entry.us, entry.rw, entry.dirty, entry.pcd, entry.pwt};
    end else begin
      tag_q        <= '0;
      inspect_data <= '0;
    end
  end

  assign inspect_tag = {tag_q[21:20], 10'd0, tag_q[19:0]};

endmodule
