// Miss path: arbitration, unified TLB and 4 MB array lookup, walker requests, refills.
module mmu_miss_unit
  import mmu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  mmu_ctrl_t               ctrl,

  // LANE MISSES, each held until its miss_done
  input  logic [LANES-1:0]        miss_valid,
  input  logic [LANES-1:0][31:0]  miss_la,
  input  logic [LANES-1:0]        miss_cross,
  input  logic [LANES-1:0]        miss_write,
  input  logic [LANES-1:0]        miss_user,
  output logic [LANES-1:0]        miss_done,      // at most one per cycle
  output mmu_rsp_t                miss_rsp,       // for the lane whose miss_done is set

  // NEXT-PAGE PREFETCH HINTS
  input  logic [LANES-1:0]        prefetch_valid,
  input  logic [LANES-1:0][19:0]  prefetch_vpn,
  input  logic                    prefetch_off,   // CONTROL bit 0: no hint is held

  // REFILLS
  output logic                    utlb_refill_valid,
  output tlb_entry_t              utlb_refill_entry,
  output logic                    stage_fill_valid,
  output tlb_entry_t              stage_fill_entry,

  // WALKER
  output logic                    walk_req_valid,
  input  logic                    walk_req_ready,
  output logic [19:0]             walk_vpn,
  output logic                    walk_write,
  output logic                    walk_user,
  output logic                    walk_background,
  input  logic                    walk_done,
  input  logic                    walk_fault,
  input  logic [3:0]              walk_fault_code,
  input  logic                    walk_large,     // a 4 MB page
  input  tlb_entry_t              walk_entry,     // 4 KB view of the translation

  // INVALIDATION
  input  mmu_inval_t              inval,          // broadcast from the invalidation controller
  input  logic                    inval_pending,  // start no new lookup while set
  output logic                    fault_inv_valid,  // a page fault answered from this unit
  output logic [19:0]             fault_inv_vpn,

  // INSPECTION OF THE 4 MB ARRAY (structure 1) AND THE UNIFIED TLB (structure 2)
  input  logic                    inspect_req,
  input  logic [1:0]              inspect_struct,
  input  logic [9:0]              inspect_index,
  output logic                    inspect_done,
  output logic                    inspect_valid,
  output logic                    inspect_global,
  output tlb_entry_t              inspect_entry,

  // PARITY OF THE UNIFIED TLB
  input  logic                    inject_arm,
  output logic                    inject_used,
  output logic                    parity_error
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    RESOLVE,
    ISSUE,
    WALK_REQ,
    WALK_WAIT,
    WALK_RESOLVE,
    BACKGROUND_REQ
  } state_t;

  typedef enum logic [1:0] {
    JOB_LANE,
    JOB_PREFETCH,
    JOB_FILL,
    JOB_INSPECT
  } job_t;

  // JOB
  state_t            state;
  job_t              job;
  logic [LANES-1:0]  job_lane;
  logic [31:0]       job_la;
  logic              job_cross;
  logic              job_write;
  logic              job_user;
  logic              job_second;         // resolving the second page of a crossing access
  logic              job_stale;          // an invalidation was seen since the lookup began
  logic [19:0]       job_vpn;            // page being resolved
  logic [1:0]        job_way;            // unified way for the fill after a walk
  tlb_entry_t        first_entry;        // first page of a crossing access
  logic              first_clk;

  // WALK RESULT
  tlb_entry_t        walked_entry;
  logic              walked_large;
  logic              walked_fault;
  logic [3:0]        walked_code;
  logic              walked_clk;

  // BACKGROUND WALK
  logic              background_start;
  logic              background_active;
  logic              background_done;
  logic              background_held;    // a background result waits to be written
  tlb_entry_t        background_entry;
  logic              background_large;
  logic              background_clk;

  // PREFETCH HINTS
  logic              hint_valid;
  logic [19:0]       hint_vpn;
  logic              hint_last_valid;
  logic [19:0]       hint_last;
  logic [LANES-1:0]  hint_rotate;
  logic [LANES-1:0]  hint_pick;
  logic [19:0]       hint_pick_vpn;
  logic              hint_take;

  // INSPECTION
  logic              inspect_req_q;
  logic              inspect_take;
  logic              inspect_pending;
  logic [1:0]        inspect_array;
  logic [9:0]        inspect_slot;
  logic              inspect_hit;
  tlb_entry_t        inspect_raw;

  // START
  logic              start_ok;
  logic              start_lane;
  logic              start_inspect;
  logic              start_fill;
  logic              start_prefetch;
  logic [LANES-1:0]  lane_rotate;
  logic [LANES-1:0]  lane_grant;
  logic [31:0]       grant_la;
  logic [19:0]       start_vpn;
  logic [19:0]       read_vpn;

  // UNIFIED TLB AND 4 MB ARRAY
  logic              unified_read;
  logic              unified_write;
  logic [1:0]        unified_way;
  logic [3:0]        way_match;
  logic [3:0]        way_error;
  logic [3:0]        way_valid;
  logic [1:0]        way_rotate;
  logic [1:0]        fill_way;
  logic              unified_hit;
  tlb_entry_t        unified_entry;
  logic              large_write;
  logic              large_hit;
  logic              large_valid;
  tlb_entry_t        large_entry;
  tlb_entry_t        write_entry;

  // RESOLVE
  logic              lookup_hit;
  tlb_entry_t        lookup_entry;
  logic              from_walk;
  tlb_entry_t        current;
  tlb_entry_t        first_page;
  logic              denied;
  logic              resolving;
  logic              need_walk;
  logic              fault_now;
  logic [3:0]        code_now;
  logic              go_second;
  logic              answer;
  logic              stale_now;
  logic              walk_fill;
  logic              fill_job;

  // RESPONSE FIELDS
  logic              rsp_fault;
  logic [3:0]        rsp_code;
  logic [31:0]       rsp_paddr;
  logic              rsp_cross;
  logic [19:0]       rsp_paddr_next;
  logic              rsp_pcd;
  logic              rsp_pwt;
  logic              rsp_pcd_next;
  logic              rsp_pwt_next;

  // LANE ARBITRATION, round robin from the lane after the last one served
  always_comb begin
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] first_any;
    logic [LANES-1:0] first_ahead;
    ahead       = '0;
    first_any   = '0;
    first_ahead = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r < LANES; r++) begin
        if (lane_rotate[r] && (i > r)) begin
          ahead[i] = 1'b1;
        end
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (miss_valid[i]) begin
        first_any = LANES'(1) << i;
      end
      if (miss_valid[i] && ahead[i]) begin
        first_ahead = LANES'(1) << i;
      end
    end
    lane_grant = (|first_ahead) ? first_ahead : first_any;
  end

  always_comb begin
    grant_la = '0;
    for (int i = 0; i < LANES; i++) begin
      grant_la = grant_la | (miss_la[i] & {32{lane_grant[i]}});
    end
  end

  // START OF A JOB
  // Lane misses come first, then inspection, then a background result, then a
  // prefetch hint. Nothing starts while an invalidation is queued.
  assign start_ok       = (state == IDLE) & ~inval_pending;
  assign start_lane     = start_ok & (|miss_valid);
  assign start_inspect  = start_ok & ~(|miss_valid) & inspect_pending;
  assign start_fill     = start_ok & ~(|miss_valid) & ~inspect_pending & background_held;
  assign start_prefetch = start_ok & ~(|miss_valid) & ~inspect_pending & ~background_held & hint_valid;

  always_comb begin
    if (|miss_valid) begin
      start_vpn = grant_la[31:12];
    end else if (inspect_pending) begin
      start_vpn = {12'd0, inspect_slot[7:0]};
    end else if (background_held) begin
      start_vpn = background_entry.vpn;
    end else begin
      start_vpn = hint_vpn;
    end
  end

  assign read_vpn     = (state == IDLE) ? start_vpn : job_vpn;
  assign unified_read = start_lane | start_fill | start_prefetch | (start_inspect & (inspect_array == 2'd2)) | (state == ISSUE);

  // UNIFIED TLB
  mmu_unified_tlb u_unified (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_valid       (unified_read),
    .read_tag         (read_vpn[19:8]),
    .read_by_way      (start_inspect),
    .read_way         (inspect_slot[9:8]),
    .read_set         (read_vpn[7:0]),
    .write_valid      (unified_write),
    .write_way        (unified_way),
    .write_set        (job_vpn[7:0]),
    .write_entry      (write_entry),
    .write_bad_parity (inject_arm),
    .inval            (inval),
    .way_match        (way_match),
    .way_error        (way_error),
    .way_valid        (way_valid),
    .hit              (unified_hit),
    .entry            (unified_entry)
  );

  // 4 MB ARRAY
  // The key is the page of the job, so the search in the read cycle serves the
  // lookup and the search in a fill cycle picks the entry to overwrite.
  mmu_large_tlb u_large (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .key           (job_vpn[19:10]),
    .read_by_index (job == JOB_INSPECT),
    .read_index    (inspect_slot[3:0]),
    .hit           (large_hit),
    .entry_valid   (large_valid),
    .entry         (large_entry),
    .write_valid   (large_write),
    .write_entry   (write_entry),
    .inval         (inval)
  );

  // LOOKUP RESULT
  // A 4 KB hit wins over a 4 MB hit. Both only hit after a table change
  // without an invalidation.
  assign lookup_hit = unified_hit | large_hit;

  always_comb begin
    lookup_entry     = unified_entry;
    lookup_entry.vpn = job_vpn;
    if (!unified_hit) begin
      lookup_entry.pfn         = {large_entry.pfn[19:10], job_vpn[9:0]};
      lookup_entry.us          = large_entry.us;
      lookup_entry.rw          = large_entry.rw;
      lookup_entry.dirty       = large_entry.dirty;
      lookup_entry.pcd         = large_entry.pcd;
      lookup_entry.pwt         = large_entry.pwt;
      lookup_entry.global_page = large_entry.global_page;
    end
  end

  // FILL WAY: the matching way, else a free way, else round robin
  always_comb begin
    fill_way = way_rotate;
    if (!(&way_valid)) begin
      for (int w = 3; w >= 0; w--) begin
        if (!way_valid[w]) begin
          fill_way = 2'(w);
        end
      end
    end
    if (|way_match) begin
      for (int w = 3; w >= 0; w--) begin
        if (way_match[w]) begin
          fill_way = 2'(w);
        end
      end
    end
  end

  // RESOLVE
  assign from_walk  = state == WALK_RESOLVE;
  assign current    = from_walk ? walked_entry : lookup_entry;
  assign denied     = (job_user & ~current.us) | (job_write & ~current.rw & (job_user | ctrl.wp));
  assign resolving  = ((state == RESOLVE) & (job == JOB_LANE)) | from_walk;
  assign need_walk  = (state == RESOLVE) & (~lookup_hit | (~denied & job_write & ~lookup_entry.dirty));
  assign fault_now  = from_walk ? walked_fault : (lookup_hit & denied);
  assign code_now   = from_walk ? walked_code : {1'b1, job_user, job_write, 1'b1};
  assign go_second  = resolving & ~need_walk & ~fault_now & job_cross & ~job_second;
  assign answer     = resolving & ~need_walk & ~go_second;
  assign stale_now  = job_stale | inval.valid;
  assign first_page = job_second ? first_entry : current;

  // RESPONSE, built in the field order of mmu_rsp_t
  always_comb begin
    rsp_fault      = fault_now;
    rsp_code       = fault_now ? code_now : FAULT_NONE;
    rsp_paddr      = {first_page.pfn, job_la[11:0]};
    rsp_cross      = ~fault_now & job_second;
    rsp_paddr_next = rsp_cross ? current.pfn : 20'd0;
    rsp_pcd        = ~fault_now & first_page.pcd;
    rsp_pwt        = ~fault_now & first_page.pwt;
    rsp_pcd_next   = rsp_cross & current.pcd;
    rsp_pwt_next   = rsp_cross & current.pwt;
    if (fault_now) begin
      rsp_paddr = job_second ? {job_vpn, 12'h000} : job_la;
    end
  end

  assign miss_rsp  = {rsp_fault, rsp_code, rsp_paddr, rsp_cross, rsp_paddr_next, rsp_pcd, rsp_pwt, rsp_pcd_next, rsp_pwt_next};
  assign miss_done = answer ? job_lane : '0;

  // REFILLS
  // Every refill and array write is dropped once an invalidation was seen since
  // the lookup began. The lane still gets its answer.
  assign utlb_refill_valid = answer & ~stale_now & (job_second | ~fault_now);
  assign utlb_refill_entry = first_page;

  always_comb begin
    stage_fill_valid = 1'b0;
    stage_fill_entry = current;
    if (answer && job_second) begin
      stage_fill_valid = ~fault_now & ~stale_now;
    end
    if ((state == RESOLVE) && (job == JOB_PREFETCH)) begin
      stage_fill_valid = lookup_hit & ~stale_now;
    end
    if ((state == RESOLVE) && (job == JOB_FILL)) begin
      stage_fill_valid = ~stale_now;
      stage_fill_entry = background_entry;
    end
  end

  // ARRAY WRITES
  // The write source follows the state alone, so the parity tree does not wait
  // for the write condition.
  assign walk_fill     = from_walk & ~walked_fault & ~stale_now;
  assign fill_job      = (state == RESOLVE) & (job == JOB_FILL);
  assign write_entry   = (state == RESOLVE) ? background_entry : walked_entry;
  assign unified_way   = (state == RESOLVE) ? fill_way : job_way;
  assign unified_write = (walk_fill & ~walked_large) | (fill_job & ~stale_now & ~background_large);
  assign large_write   = (walk_fill & walked_large) | (fill_job & ~stale_now & background_large);

  // PARITY
  assign inject_used  = unified_write & inject_arm;
  assign parity_error = (state == RESOLVE) & (|way_error);

  // INSPECTION RESULT
  // An entry that is not valid reads as zero, since its SRAM word may never have been written.
  always_comb begin
    inspect_hit = 1'b0;
    inspect_raw = large_entry;
    if (inspect_array == 2'd2) begin
      inspect_hit = way_valid[inspect_slot[9:8]];
      inspect_raw = unified_entry;
    end else if (inspect_array == 2'd1) begin
      inspect_hit = large_valid;
    end
  end

  assign inspect_done   = (state == RESOLVE) & (job == JOB_INSPECT);
  assign inspect_valid  = inspect_hit;
  assign inspect_global = inspect_hit & inspect_raw.global_page;
  assign inspect_entry  = inspect_hit ? inspect_raw : '0;

  // WALK REQUESTS
  // A background walk starts only on an idle walker with no lane miss waiting.
  // Otherwise the prefetch is dropped.
  assign background_start = (state == BACKGROUND_REQ) & walk_req_ready & ~(|miss_valid) & ~inval_pending & ~job_stale & ~background_held;
  assign walk_req_valid   = (state == WALK_REQ) | background_start;
  assign walk_background  = state == BACKGROUND_REQ;
  assign walk_vpn         = job_vpn;
  assign walk_write       = job_write;
  assign walk_user        = job_user;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_lane || start_inspect || start_fill || start_prefetch) begin
            state <= READ;
          end
        end
        READ: begin
          state <= RESOLVE;
        end
        RESOLVE: begin
          if (job == JOB_LANE) begin
            if (need_walk) begin
              state <= WALK_REQ;
            end else if (go_second) begin
              state <= ISSUE;
            end else begin
              state <= IDLE;
            end
          end else if ((job == JOB_PREFETCH) && !lookup_hit) begin
            state <= BACKGROUND_REQ;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          state <= READ;
        end
        WALK_REQ: begin
          if (walk_req_ready) begin
            state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_done) begin
            state <= WALK_RESOLVE;
          end
        end
        WALK_RESOLVE: begin
          state <= go_second ? ISSUE : IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (start_lane) begin
      job       <= JOB_LANE;
      job_lane  <= lane_grant;
      job_la    <= grant_la;
      job_cross <= |(miss_cross & lane_grant);
      job_write <= |(miss_write & lane_grant);
      job_user  <= |(miss_user & lane_grant);
    end else if (start_inspect) begin
      job       <= JOB_INSPECT;
    end else if (start_fill) begin
      job       <= JOB_FILL;
    end else if (start_prefetch) begin
      job       <= JOB_PREFETCH;
      job_cross <= 1'b0;
      job_write <= 1'b0;
      job_user  <= 1'b0;
    end

    if (state == IDLE) begin
      job_vpn    <= start_vpn;
      job_second <= 1'b0;
    end else if (go_second) begin
      job_vpn    <= job_vpn + 20'd1;
      job_second <= 1'b1;
    end

    if ((state == RESOLVE) && need_walk) begin
      job_way <= fill_way;
    end
  end

  // A background result was fetched before its fill job began, so an
  // invalidation in the start cycle already makes it stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_stale <= 1'b0;
    end else if (state == IDLE) begin
      job_stale <= start_fill & inval.valid;
    end else if (inval.valid) begin
      job_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rotate <= LANES'(1);
      way_rotate  <= 2'd0;
    end else begin
      if (start_lane) begin
        lane_rotate <= lane_grant;
      end
      if (unified_write) begin
        way_rotate <= way_rotate + 2'd1;
      end
    end
  end

  // CAPTURED ENTRIES
  mmu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (go_second),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  mmu_clock_gate u_walked_gate (
    .clk         (clk),
    .enable      ((state == WALK_WAIT) & walk_done),
    .test_enable (scan_en),
    .gated_clk   (walked_clk)
  );

  mmu_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (background_done),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= current;
  end

  always_ff @(posedge walked_clk) begin
    walked_entry <= walk_entry;
    walked_large <= walk_large;
    walked_fault <= walk_fault;
    walked_code  <= walk_fault_code;
  end

  always_ff @(posedge background_clk) begin
    background_entry <= walk_entry;
    background_large <= walk_large;
  end

  // BACKGROUND WALK
  // The walker drops a background walk without walk_done at an invalidation or
  // when a lane walk is offered, so either of these ends the wait for it.
  assign background_done = walk_done & background_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_active <= 1'b0;
      background_held   <= 1'b0;
    end else begin
      if (background_start) begin
        background_active <= 1'b1;
      end else if (background_done || inval.valid || ((state == WALK_REQ) && walk_req_ready)) begin
        background_active <= 1'b0;
      end
      if (background_done && !walk_fault && !inval.valid) begin
        background_held <= 1'b1;
      end else if (start_fill || inval.valid) begin
        background_held <= 1'b0;
      end
    end
  end

  // PREFETCH HINTS: one held, later hints dropped while it waits
  always_comb begin
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] first_any;
    logic [LANES-1:0] first_ahead;
    ahead       = '0;
    first_any   = '0;
    first_ahead = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r < LANES; r++) begin
        if (hint_rotate[r] && (i > r)) begin
          ahead[i] = 1'b1;
        end
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (prefetch_valid[i]) begin
        first_any = LANES'(1) << i;
      end
      if (prefetch_valid[i] && ahead[i]) begin
        first_ahead = LANES'(1) << i;
      end
    end
    hint_pick     = (|first_ahead) ? first_ahead : first_any;
    hint_pick_vpn = '0;
    for (int i = 0; i < LANES; i++) begin
      hint_pick_vpn = hint_pick_vpn | (prefetch_vpn[i] & {20{hint_pick[i]}});
    end
  end

  // A hint for the page of the last prefetch is dropped, because the lanes repeat
  // a hint every cycle until the stager holds the page.
  assign hint_take = (|prefetch_valid) & (~hint_valid | start_prefetch) & ~(hint_last_valid & (hint_pick_vpn == hint_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid      <= 1'b0;
      hint_last_valid <= 1'b0;
      hint_rotate     <= LANES'(1);
    end else begin
      if (hint_take) begin
        hint_valid  <= 1'b1;
        hint_rotate <= hint_pick;
      end else if (start_prefetch) begin
        hint_valid  <= 1'b0;
      end
      if (prefetch_off) begin
        hint_valid <= 1'b0;
      end
      if (inval.valid) begin
        hint_last_valid <= 1'b0;
      end else if (start_prefetch) begin
        hint_last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hint_take) begin
      hint_vpn <= hint_pick_vpn;
    end
    if (start_prefetch) begin
      hint_last <= hint_vpn;
    end
  end

  // INSPECTION REQUEST
  // Taken at its rising edge, so a one-cycle pulse and a level held until
  // inspect_done both start exactly one read. Structure 0 is the micro-TLB's.
  assign inspect_take = inspect_req & ~inspect_req_q & (inspect_struct != 2'd0) & ~inspect_pending & ~((job == JOB_INSPECT) & (state != IDLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inspect_req_q   <= 1'b0;
      inspect_pending <= 1'b0;
    end else begin
      inspect_req_q <= inspect_req;
      if (inspect_take) begin
        inspect_pending <= 1'b1;
      end else if (start_inspect) begin
        inspect_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inspect_take) begin
      inspect_array <= inspect_struct;
      inspect_slot  <= inspect_index;
    end
  end

  // FAULT INVALIDATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_inv_valid <= 1'b0;
    end else begin
      fault_inv_valid <= answer & fault_now & code_now[3];
    end
  end

  always_ff @(posedge clk) begin
    fault_inv_vpn <= job_vpn;
  end

endmodule
