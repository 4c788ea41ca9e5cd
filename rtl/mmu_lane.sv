// One request lane: port register, effective address, linear address and limit check, lookup, response.
module mmu_lane
  import mmu_pkg::*;
#(
  parameter int   ENTRIES  = 32,
  parameter logic IS_FETCH = 1'b0,
  parameter logic IS_STORE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,          // synchronised core reset, used synchronously
  input  logic                 scan_en,        // clock-gate test enable

  // REQUEST PINS
  input  logic                 req_valid,
  output logic                 req_ready,      // straight from a flop; the top gates it with the pin reset
  input  logic [31:0]          req_base,
  input  logic                 req_base_en,
  input  logic [31:0]          req_index,
  input  logic                 req_index_en,
  input  logic [1:0]           req_scale,
  input  logic [31:0]          req_disp,
  input  logic [2:0]           req_seg,
  input  logic [2:0]           req_size,
  input  logic [1:0]           req_cpl,

  // RESPONSE PINS, straight from flops
  output logic                 rsp_valid,
  output mmu_rsp_t             rsp,

  // ARCHITECTURAL STATE, stable while any lane is busy
  input  seg_desc_t [5:0]      seg_regs,
  input  mmu_ctrl_t            ctrl,
  input  logic                 hold_accept,    // a command waits: take no new request
  output logic                 busy,           // an accepted request is not answered yet

  // MICRO-TLB LOOKUP, combinational in the lookup cycle
  output logic [19:0]          utlb_vpn,
  input  logic                 utlb_hit,
  input  logic [ENTRIES-1:0]   utlb_hits,
  input  tlb_entry_t           utlb_entry,

  // STAGER LOOKUP OF THE NEXT PAGE, combinational in the lookup cycle
  output logic [19:0]          stage_vpn,
  input  logic                 stage_hit,
  input  logic [7:0]           stage_hits,
  input  tlb_entry_t           stage_entry,

  // MISS PATH
  output logic                 miss_valid,     // held from a flop until miss_done
  output logic [31:0]          miss_la,
  output logic                 miss_cross,
  output logic                 miss_write,
  output logic                 miss_user,
  input  logic                 miss_done,      // the response below goes into the response register at this edge
  input  mmu_rsp_t             miss_rsp,

  // NEXT-PAGE PREFETCH, a one-cycle hint
  output logic                 prefetch_valid,
  output logic [19:0]          prefetch_vpn,

  // FAULT INVALIDATION, from flops, one cycle after the faulting lookup
  output logic                 fault_inv_valid,
  output logic [19:0]          fault_inv_vpn,
  output logic [ENTRIES-1:0]   fault_inv_utlb,
  output logic [7:0]           fault_inv_stage
);

  // Page fault on a cached entry: P is 1, W/R from the port, U/S from CPL
  function automatic logic [3:0] page_code(input logic user);
    page_code = FAULT_PAGE | {1'b0, user, IS_STORE, 1'b1};
  endfunction

  // Every stage holds while a miss is out. The enables come from this flop, never from the lookup.
  logic blocked;

  // PORT REGISTER
  logic        p_valid;
  logic        p_load;
  logic        p_clk;
  logic [31:0] p_base;
  logic        p_base_en;
  logic [31:0] p_index;
  logic        p_index_en;
  logic [1:0]  p_scale;
  logic [31:0] p_disp;
  logic [2:0]  p_seg;
  logic [2:0]  p_size;
  logic [1:0]  p_cpl;

  assign p_load = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (!blocked) begin
      p_valid <= p_load;
    end
  end

  mmu_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (p_load),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_base     <= req_base;
    p_base_en  <= req_base_en;
    p_index    <= req_index;
    p_index_en <= req_index_en;
    p_scale    <= req_scale;
    p_disp     <= req_disp;
    p_seg      <= req_seg;
    p_size     <= req_size;
    p_cpl      <= req_cpl;
  end

  // EA STAGE
  logic [31:0] ea_sum;
  logic        ea_valid;
  logic        ea_load;
  logic        ea_clk;
  logic [31:0] ea_addr;
  logic [5:0]  ea_seg_select;  // one-hot register select, none for a reserved code
  logic [2:0]  ea_size;
  logic        ea_user;

  mmu_lane_ea u_ea (
    .base     (p_base),
    .base_en  (p_base_en),
    .index    (p_index),
    .index_en (p_index_en),
    .scale    (p_scale),
    .disp     (p_disp),
    .ea       (ea_sum)
  );

  assign ea_load = p_valid & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ea_valid <= 1'b0;
    end else if (!blocked) begin
      ea_valid <= p_valid;
    end
  end

  mmu_clock_gate u_ea_gate (
    .clk         (clk),
    .enable      (ea_load),
    .test_enable (scan_en),
    .gated_clk   (ea_clk)
  );

  always_ff @(posedge ea_clk) begin
    ea_addr <= ea_sum;
    ea_size <= p_size;
    ea_user <= p_cpl == 2'd3;
    for (int i = 0; i < 6; i++) begin
      ea_seg_select[i] <= p_seg == 3'(i);
    end
  end

  // LA STAGE
  seg_desc_t   seg;
  logic        seg_reserved;
  logic        size_reserved;
  logic        code_segment;
  logic        data_segment;
  logic        type_ok;
  logic        access_fault;
  logic        expand_down;
  logic        limit_fault;
  logic [3:0]  span;
  logic [31:0] linear;
  logic [19:0] linear_next;
  logic        crossing;
  logic        la_valid;
  logic        la_load;
  logic        la_clk;
  logic [31:0] la_addr;
  logic [19:0] la_next_vpn;
  logic        la_cross;
  logic        la_seg_fault;
  logic [3:0]  la_seg_code;
  logic        la_user;

  // The select was decoded a stage early, so the limit subtractor starts after an AND-OR only.
  always_comb begin
    seg = '0;
    for (int i = 0; i < 6; i++) begin
      seg = seg | (ea_seg_select[i] ? seg_regs[i] : '0);
    end
  end

  always_comb begin
    case (ea_size)
      3'd0:    span = 4'd0;
      3'd1:    span = 4'd1;
      3'd2:    span = 4'd3;
      3'd3:    span = 4'd7;
      default: span = 4'd15;
    endcase
  end

  // A reserved segment code relocates with base 0, and its fault reports that address.
  assign linear      = seg.base + ea_addr;
  assign linear_next = linear[31:12] + 20'd1;

  // Page crossing: LA[11:0] + span carries out of bit 11
  assign crossing = &linear[11:4] & (linear[3:0] > ~span);

  // Reserved codes, usable and type, all GP_ACCESS
  assign seg_reserved  = ~|ea_seg_select;
  assign size_reserved = ea_size > 3'd4;
  assign code_segment  = seg.s & seg.kind[3];
  assign data_segment  = seg.s & ~seg.kind[3];

  always_comb begin
    if (IS_FETCH) begin
      type_ok = code_segment;
    end else if (IS_STORE) begin
      type_ok = data_segment & seg.kind[1];
    end else begin
      type_ok = data_segment | (code_segment & seg.kind[1]);
    end

    // Real-mode code reads and writes through CS, whatever its type.
    if (!IS_FETCH && !ctrl.pe && ea_seg_select[SEG_CS]) begin
      type_ok = 1'b1;
    end
  end

  assign access_fault = seg_reserved | size_reserved | ~seg.usable | ~type_ok;
  assign expand_down  = data_segment & seg.kind[2];

  // Limit, beside the relocation adder
  mmu_lane_limit u_limit (
    .ea          (ea_addr),
    .span        (span),
    .limit       (seg.limit),
    .granular    (seg.g),
    .big         (seg.db),
    .expand_down (expand_down),
    .limit_fault (limit_fault)
  );

  assign la_load = ea_valid & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la_valid <= 1'b0;
    end else if (!blocked) begin
      la_valid <= ea_valid;
    end
  end

  mmu_clock_gate u_la_gate (
    .clk         (clk),
    .enable      (la_load),
    .test_enable (scan_en),
    .gated_clk   (la_clk)
  );

  always_ff @(posedge la_clk) begin
    la_addr      <= linear;
    la_next_vpn  <= linear_next;
    la_cross     <= crossing;
    la_seg_fault <= access_fault | limit_fault;
    la_user      <= ea_user;
    if (access_fault) begin
      la_seg_code <= FAULT_GP_ACCESS;
    end else if (ea_seg_select[SEG_SS]) begin
      la_seg_code <= FAULT_SS_LIMIT;
    end else begin
      la_seg_code <= FAULT_GP_LIMIT;
    end
  end

  // TLB STAGE
  logic     lookup;
  logic     direct;
  logic     first_deny;
  logic     first_clean;
  logic     second_deny;
  logic     second_clean;
  logic     first_fault;
  logic     first_ok;
  logic     second_fault;
  logic     second_ok;
  logic     page_fault;
  logic     answer;
  logic     blocked_next;
  mmu_rsp_t built;

  assign utlb_vpn  = la_addr[31:12];
  assign stage_vpn = la_next_vpn;

  mmu_lane_page #(
    .IS_STORE (IS_STORE)
  ) u_first_page (
    .entry         (utlb_entry),
    .user          (la_user),
    .write_protect (ctrl.wp),
    .deny          (first_deny),
    .clean         (first_clean)
  );

  mmu_lane_page #(
    .IS_STORE (IS_STORE)
  ) u_second_page (
    .entry         (stage_entry),
    .user          (la_user),
    .write_protect (ctrl.wp),
    .deny          (second_deny),
    .clean         (second_clean)
  );

  // Lookup in this cycle
  assign lookup = la_valid & ~blocked;

  // Answers without the lookup
  assign direct = la_seg_fault | ~ctrl.pg;

  // A permitted store to a clean page, or either page not cached, goes to the miss path.
  assign first_fault  = utlb_hit & first_deny;
  assign first_ok     = utlb_hit & ~first_deny & ~first_clean;
  assign second_fault = la_cross & stage_hit & second_deny;
  assign second_ok    = ~la_cross | (stage_hit & ~second_deny & ~second_clean);
  assign page_fault   = ~direct & (first_fault | (first_ok & second_fault));
  assign answer       = direct | first_fault | (first_ok & (second_fault | second_ok));

  // Response build, used only when the stage answers
  logic        out_fault;
  logic [3:0]  out_code;
  logic [31:0] out_paddr;
  logic        out_cross;
  logic [19:0] out_next;
  logic        out_pcd;
  logic        out_pwt;
  logic        out_pcd_next;
  logic        out_pwt_next;

  always_comb begin
    out_fault    = 1'b0;
    out_code     = FAULT_NONE;
    out_paddr    = la_addr;
    out_cross    = 1'b0;
    out_next     = '0;
    out_pcd      = 1'b0;
    out_pwt      = 1'b0;
    out_pcd_next = 1'b0;
    out_pwt_next = 1'b0;
    if (la_seg_fault) begin
      out_fault = 1'b1;
      out_code  = la_seg_code;
    end else if (!ctrl.pg) begin
      out_cross = la_cross;
      out_next  = la_cross ? la_next_vpn : '0;
    end else if (first_fault) begin
      out_fault = 1'b1;
      out_code  = page_code(la_user);
    end else if (second_fault) begin
      out_fault = 1'b1;
      out_code  = page_code(la_user);
      out_paddr = {la_next_vpn, 12'h000};
    end else begin
      out_paddr = {utlb_entry.pfn, la_addr[11:0]};
      out_pcd   = utlb_entry.pcd;
      out_pwt   = utlb_entry.pwt;
      if (la_cross) begin
        out_cross    = 1'b1;
        out_next     = stage_entry.pfn;
        out_pcd_next = stage_entry.pcd;
        out_pwt_next = stage_entry.pwt;
      end
    end
  end

  // Packed in the field order of mmu_rsp_t
  assign built = {out_fault, out_code, out_paddr, out_cross, out_next, out_pcd, out_pwt, out_pcd_next, out_pwt_next};

  // RESPONSE REGISTER
  // Every field is zero in a cycle without a response, so the data follow the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (blocked) begin
      rsp_valid <= miss_done;
    end else begin
      rsp_valid <= la_valid & answer;
    end
  end

  // The fields hold zero while the lane is idle, so they are clocked only when a response can
  // start or end. Reset is in the enable to load zeros before the first request.
  logic rsp_load;
  logic rsp_clk;

  assign rsp_load = ~rst_n | rsp_valid | la_valid | blocked;

  mmu_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp <= '0;
    end else if (blocked) begin
      rsp <= miss_done ? miss_rsp : '0;
    end else begin
      rsp <= (la_valid & answer) ? built : '0;
    end
  end

  // MISS REGISTER
  logic miss_load;
  logic miss_clk;

  always_comb begin
    if (blocked) begin
      blocked_next = ~miss_done;
    end else begin
      blocked_next = la_valid & ~answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= blocked_next;
    end
  end

  assign miss_valid = blocked;
  assign miss_write = IS_STORE;
  assign miss_load  = lookup;

  mmu_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_la    <= la_addr;
    miss_cross <= la_cross;
    miss_user  <= la_user;
  end

  // READY
  // Computed for the next cycle: low while a miss will be out or a command waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~hold_accept & ~blocked_next;
    end
  end

  // BUSY
  assign busy = p_valid | ea_valid | la_valid | blocked;

  // FAULT INVALIDATION AND PREFETCH
  logic hint_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_inv_valid <= 1'b0;
      prefetch_valid  <= 1'b0;
    end else begin
      fault_inv_valid <= lookup & page_fault;
      prefetch_valid  <= lookup & ctrl.pg & ~la_seg_fault & ~la_cross & (&la_addr[11:8]) & ~stage_hit & ~first_fault;
    end
  end

  mmu_clock_gate u_hint_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    fault_inv_vpn   <= first_fault ? la_addr[31:12] : la_next_vpn;
    fault_inv_utlb  <= first_fault ? utlb_hits : '0;
    fault_inv_stage <= first_fault ? '0 : stage_hits;
    prefetch_vpn    <= la_next_vpn;
  end

endmodule
