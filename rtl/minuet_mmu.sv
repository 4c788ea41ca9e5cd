// Segmentation and paging unit of one core.
module minuet_mmu
  import mmu_pkg::*;
#(
  parameter int UTLB_ENTRIES = 48
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // FETCH REQUEST
  input  logic        req_fetch_valid,
  output logic        req_fetch_ready,
  input  logic [31:0] req_fetch_base,
  input  logic        req_fetch_base_en,
  input  logic [31:0] req_fetch_index,
  input  logic        req_fetch_index_en,
  input  logic [1:0]  req_fetch_scale,
  input  logic [31:0] req_fetch_disp,
  input  logic [2:0]  req_fetch_seg,
  input  logic [2:0]  req_fetch_size,
  input  logic [1:0]  req_fetch_cpl,
  // FETCH RESPONSE
  output logic        rsp_fetch_valid,
  output logic [31:0] rsp_fetch_paddr,
  output logic        rsp_fetch_cross,
  output logic [31:12] rsp_fetch_paddr_next,
  output logic        rsp_fetch_pcd,
  output logic        rsp_fetch_pwt,
  output logic        rsp_fetch_pcd_next,
  output logic        rsp_fetch_pwt_next,
  output logic        rsp_fetch_fault,
  output logic [3:0]  rsp_fetch_fault_code,

  // LOAD0 REQUEST
  input  logic        req_load0_valid,
  output logic        req_load0_ready,
  input  logic [31:0] req_load0_base,
  input  logic        req_load0_base_en,
  input  logic [31:0] req_load0_index,
  input  logic        req_load0_index_en,
  input  logic [1:0]  req_load0_scale,
  input  logic [31:0] req_load0_disp,
  input  logic [2:0]  req_load0_seg,
  input  logic [2:0]  req_load0_size,
  input  logic [1:0]  req_load0_cpl,
  // LOAD0 RESPONSE
  output logic        rsp_load0_valid,
  output logic [31:0] rsp_load0_paddr,
  output logic        rsp_load0_cross,
  output logic [31:12] rsp_load0_paddr_next,
  output logic        rsp_load0_pcd,
  output logic        rsp_load0_pwt,
  output logic        rsp_load0_pcd_next,
  output logic        rsp_load0_pwt_next,
  output logic        rsp_load0_fault,
  output logic [3:0]  rsp_load0_fault_code,

  // LOAD1 REQUEST
  input  logic        req_load1_valid,
  output logic        req_load1_ready,
  input  logic [31:0] req_load1_base,
  input  logic        req_load1_base_en,
  input  logic [31:0] req_load1_index,
  input  logic        req_load1_index_en,
  input  logic [1:0]  req_load1_scale,
  input  logic [31:0] req_load1_disp,
  input  logic [2:0]  req_load1_seg,
  input  logic [2:0]  req_load1_size,
  input  logic [1:0]  req_load1_cpl,
  // LOAD1 RESPONSE
  output logic        rsp_load1_valid,
  output logic [31:0] rsp_load1_paddr,
  output logic        rsp_load1_cross,
  output logic [31:12] rsp_load1_paddr_next,
  output logic        rsp_load1_pcd,
  output logic        rsp_load1_pwt,
  output logic        rsp_load1_pcd_next,
  output logic        rsp_load1_pwt_next,
  output logic        rsp_load1_fault,
  output logic [3:0]  rsp_load1_fault_code,

  // STORE REQUEST
  input  logic        req_store_valid,
  output logic        req_store_ready,
  input  logic [31:0] req_store_base,
  input  logic        req_store_base_en,
  input  logic [31:0] req_store_index,
  input  logic        req_store_index_en,
  input  logic [1:0]  req_store_scale,
  input  logic [31:0] req_store_disp,
  input  logic [2:0]  req_store_seg,
  input  logic [2:0]  req_store_size,
  input  logic [1:0]  req_store_cpl,
  // STORE RESPONSE
  output logic        rsp_store_valid,
  output logic [31:0] rsp_store_paddr,
  output logic        rsp_store_cross,
  output logic [31:12] rsp_store_paddr_next,
  output logic        rsp_store_pcd,
  output logic        rsp_store_pwt,
  output logic        rsp_store_pcd_next,
  output logic        rsp_store_pwt_next,
  output logic        rsp_store_fault,
  output logic [3:0]  rsp_store_fault_code,

  // L2 PORT
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [31:2] l2_req_addr,
  output logic        l2_req_op,
  output logic [63:0] l2_req_wdata,
  input  logic        l2_rsp_valid,
  output logic        l2_rsp_ready,
  input  logic [63:0] l2_rsp_data,
  input  logic        l2_rsp_error,

  // SIDEBAND
  input  logic        sb_cmd_valid,
  output logic        sb_cmd_ready,
  input  logic [3:0]  sb_cmd_op,
  input  logic [2:0]  sb_cmd_sreg,
  input  logic [15:0] sb_cmd_sel,
  input  logic [31:0] sb_cmd_data,
  output logic        sb_rsp_valid,
  output logic        sb_rsp_fault,
  output logic [3:0]  sb_rsp_code,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);


  localparam int LANES = 4;

  // RESET SYNCHRONISERS
  // The fabric logic reads both resets as data, so it takes copies asserted at an edge of fab_clk.
  // The asynchronous fabric copy only forces the AHB outputs.
  logic core_rst_n;          // rst_n on clk
  logic fab_sync_rst_n;      // fab_rst_n on fab_clk
  logic fab_edge_rst_n;      // fab_rst_n on fab_clk, asserted at an edge
  logic core_rst_fab_n;      // rst_n on fab_clk, asserted at an edge, also read by the AHB core side

  mmu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  mmu_reset_sync u_fabric_reset (
    .clk        (fab_clk),
    .rst_pin_n  (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_sync_rst_n)
  );

  mmu_reset_sync #(
    .ASYNC_SET (1'b0)
  ) u_fabric_reset_edge (
    .clk        (fab_clk),
    .rst_pin_n  (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_edge_rst_n)
  );

  mmu_reset_sync #(
    .ASYNC_SET (1'b0)
  ) u_core_reset_fabric (
    .clk        (fab_clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_fab_n)
  );

  // Scan stitching connects the chains later.
  assign scan_out = '0;

  // REQUEST PORTS AS LANE ARRAYS, 0 fetch, 1 load0, 2 load1, 3 store
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0]        req_ready_q;
  logic [LANES-1:0][31:0]  req_base;
  logic [LANES-1:0]        req_base_en;
  logic [LANES-1:0][31:0]  req_index;
  logic [LANES-1:0]        req_index_en;
  logic [LANES-1:0][1:0]   req_scale;
  logic [LANES-1:0][31:0]  req_disp;
  logic [LANES-1:0][2:0]   req_seg;
  logic [LANES-1:0][2:0]   req_size;
  logic [LANES-1:0][1:0]   req_cpl;
  logic [LANES-1:0]        rsp_valid;
  mmu_rsp_t [LANES-1:0]    rsp;

  assign req_valid    = {req_store_valid,    req_load1_valid,    req_load0_valid,    req_fetch_valid};
  assign req_base     = {req_store_base,     req_load1_base,     req_load0_base,     req_fetch_base};
  assign req_base_en  = {req_store_base_en,  req_load1_base_en,  req_load0_base_en,  req_fetch_base_en};
  assign req_index    = {req_store_index,    req_load1_index,    req_load0_index,    req_fetch_index};
  assign req_index_en = {req_store_index_en, req_load1_index_en, req_load0_index_en, req_fetch_index_en};
  assign req_scale    = {req_store_scale,    req_load1_scale,    req_load0_scale,    req_fetch_scale};
  assign req_disp     = {req_store_disp,     req_load1_disp,     req_load0_disp,     req_fetch_disp};
  assign req_seg      = {req_store_seg,      req_load1_seg,      req_load0_seg,      req_fetch_seg};
  assign req_size     = {req_store_size,     req_load1_size,     req_load0_size,     req_fetch_size};
  assign req_cpl      = {req_store_cpl,      req_load1_cpl,      req_load0_cpl,      req_fetch_cpl};

  // READY GATING
  // Each ready is forced low by the reset pin itself, so no transfer completes at an edge
  // while rst_n is low, before the synchronised reset has reached the ready flop.
  assign req_fetch_ready = req_ready_q[0] && rst_n;
  assign req_load0_ready = req_ready_q[1] && rst_n;
  assign req_load1_ready = req_ready_q[2] && rst_n;
  assign req_store_ready = req_ready_q[3] && rst_n;

  // RESPONSE PINS
  // Unpacked by field order, because the field that flags a crossing is named after an SV keyword.
  assign {rsp_fetch_fault, rsp_fetch_fault_code, rsp_fetch_paddr, rsp_fetch_cross, rsp_fetch_paddr_next,
          rsp_fetch_pcd, rsp_fetch_pwt, rsp_fetch_pcd_next, rsp_fetch_pwt_next} = rsp[0];
  assign rsp_fetch_valid = rsp_valid[0];

  assign {rsp_load0_fault, rsp_load0_fault_code, rsp_load0_paddr, rsp_load0_cross, rsp_load0_paddr_next,
          rsp_load0_pcd, rsp_load0_pwt, rsp_load0_pcd_next, rsp_load0_pwt_next} = rsp[1];
  assign rsp_load0_valid = rsp_valid[1];

  assign {rsp_load1_fault, rsp_load1_fault_code, rsp_load1_paddr, rsp_load1_cross, rsp_load1_paddr_next,
          rsp_load1_pcd, rsp_load1_pwt, rsp_load1_pcd_next, rsp_load1_pwt_next} = rsp[2];
  assign rsp_load1_valid = rsp_valid[2];

  assign {rsp_store_fault, rsp_store_fault_code, rsp_store_paddr, rsp_store_cross, rsp_store_paddr_next,
          rsp_store_pcd, rsp_store_pwt, rsp_store_pcd_next, rsp_store_pwt_next} = rsp[3];
  assign rsp_store_valid = rsp_valid[3];

  // ARCHITECTURAL STATE
  seg_desc_t [5:0] seg_regs;
  mmu_ctrl_t       ctrl;
  logic            hold_accept;

  // LANE SIDE OF THE MICRO-TLB AND STAGER
  logic [LANES-1:0]                   lane_busy;
  logic [LANES-1:0][19:0]             utlb_vpn;
  logic [LANES-1:0]                   utlb_hit;
  logic [LANES-1:0][UTLB_ENTRIES-1:0] utlb_hits;
  tlb_entry_t [LANES-1:0]             utlb_entry;
  logic [LANES-1:0][19:0]             stage_vpn;
  logic [LANES-1:0]                   stage_hit;
  logic [LANES-1:0][7:0]              stage_hits;
  tlb_entry_t [LANES-1:0]             stage_entry;

  // MISS PATH
  logic [LANES-1:0]        miss_valid;
  logic [LANES-1:0][31:0]  miss_la;
  logic [LANES-1:0]        miss_cross;
  logic [LANES-1:0]        miss_write;
  logic [LANES-1:0]        miss_user;
  logic [LANES-1:0]        miss_done;
  mmu_rsp_t                miss_rsp;
  logic [LANES-1:0]        prefetch_valid;
  logic [LANES-1:0][19:0]  prefetch_vpn;

  // CONTROL register bits, from the command unit
  logic                    stager_prefetch_off;
  logic                    desc_prefetch_off;

  // FAULT INVALIDATIONS
  logic [LANES-1:0]                   fault_inv_valid;
  logic [LANES-1:0][19:0]             fault_inv_vpn;
  logic [LANES-1:0][UTLB_ENTRIES-1:0] fault_inv_utlb;
  logic [LANES-1:0][7:0]              fault_inv_stage;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mmu_lane #(
      .ENTRIES  (UTLB_ENTRIES),
      .IS_FETCH (lane == 0),
      .IS_STORE (lane == 3)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .req_valid       (req_valid[lane]),
      .req_ready       (req_ready_q[lane]),
      .req_base        (req_base[lane]),
      .req_base_en     (req_base_en[lane]),
      .req_index       (req_index[lane]),
      .req_index_en    (req_index_en[lane]),
      .req_scale       (req_scale[lane]),
      .req_disp        (req_disp[lane]),
      .req_seg         (req_seg[lane]),
      .req_size        (req_size[lane]),
      .req_cpl         (req_cpl[lane]),
      .rsp_valid       (rsp_valid[lane]),
      .rsp             (rsp[lane]),
      .seg_regs        (seg_regs),
      .ctrl            (ctrl),
      .hold_accept     (hold_accept),
      .busy            (lane_busy[lane]),
      .utlb_vpn        (utlb_vpn[lane]),
      .utlb_hit        (utlb_hit[lane]),
      .utlb_hits       (utlb_hits[lane]),
      .utlb_entry      (utlb_entry[lane]),
      .stage_vpn       (stage_vpn[lane]),
      .stage_hit       (stage_hit[lane]),
      .stage_hits      (stage_hits[lane]),
      .stage_entry     (stage_entry[lane]),
      .miss_valid      (miss_valid[lane]),
      .miss_la         (miss_la[lane]),
      .miss_cross      (miss_cross[lane]),
      .miss_write      (miss_write[lane]),
      .miss_user       (miss_user[lane]),
      .miss_done       (miss_done[lane]),
      .miss_rsp        (miss_rsp),
      .prefetch_valid  (prefetch_valid[lane]),
      .prefetch_vpn    (prefetch_vpn[lane]),
      .fault_inv_valid (fault_inv_valid[lane]),
      .fault_inv_vpn   (fault_inv_vpn[lane]),
      .fault_inv_utlb  (fault_inv_utlb[lane]),
      .fault_inv_stage (fault_inv_stage[lane])
    );
  end

  // CLEAR MASKS OF FAULTING LOOKUPS
  logic [UTLB_ENTRIES-1:0] utlb_clear_mask;
  logic [7:0]              stage_clear_mask;

  always_comb begin
    utlb_clear_mask  = '0;
    stage_clear_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fault_inv_valid[lane]) begin
        utlb_clear_mask  = utlb_clear_mask | fault_inv_utlb[lane];
        stage_clear_mask = stage_clear_mask | fault_inv_stage[lane];
      end
    end
  end

  // MICRO-TLB AND STAGER
  mmu_inval_t  inval;
  logic        utlb_refill_valid;
  tlb_entry_t  utlb_refill_entry;
  logic        stage_fill_valid;
  tlb_entry_t  stage_fill_entry;
  logic [5:0]  utlb_inspect_index;
  logic        utlb_inspect_valid;
  tlb_entry_t  utlb_inspect_entry;

  mmu_utlb #(
    .ENTRIES (UTLB_ENTRIES),
    .LANES   (LANES)
  ) u_utlb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lookup_vpn    (utlb_vpn),
    .lookup_hit    (utlb_hit),
    .lookup_hits   (utlb_hits),
    .lookup_entry  (utlb_entry),
    .refill_valid  (utlb_refill_valid),
    .refill_entry  (utlb_refill_entry),
    .inval         (inval),
    .clear_mask    (utlb_clear_mask),
    .inspect_index (utlb_inspect_index),
    .inspect_valid (utlb_inspect_valid),
    .inspect_entry (utlb_inspect_entry)
  );

  mmu_stager #(
    .LANES (LANES)
  ) u_stager (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lookup_vpn   (stage_vpn),
    .lookup_hit   (stage_hit),
    .lookup_hits  (stage_hits),
    .lookup_entry (stage_entry),
    .fill_valid   (stage_fill_valid),
    .fill_entry   (stage_fill_entry),
    .inval        (inval),
    .clear_mask   (stage_clear_mask)
  );

  // MISS UNIT AND WALKER
  logic        walk_req_valid;
  logic        walk_req_ready;
  logic [19:0] walk_vpn;
  logic        walk_write;
  logic        walk_user;
  logic        walk_background;
  logic        walk_done;
  logic        walk_fault;
  logic [3:0]  walk_fault_code;
  logic        walk_large;
  tlb_entry_t  walk_entry;
  logic        inval_pending;
  logic        miss_fault_valid;
  logic [19:0] miss_fault_vpn;
  logic        walker_quiet;
  logic        miss_inspect_req;
  logic [1:0]  miss_inspect_struct;
  logic [9:0]  miss_inspect_index;
  logic        miss_inspect_done;
  logic        miss_inspect_valid;
  logic        miss_inspect_global;
  tlb_entry_t  miss_inspect_entry;
  logic [2:0]  inject_arm;
  logic [2:0]  inject_used;
  logic [2:0]  parity_error;

  mmu_miss_unit #(
    .LANES (LANES)
  ) u_miss_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ctrl              (ctrl),
    .miss_valid        (miss_valid),
    .miss_la           (miss_la),
    .miss_cross        (miss_cross),
    .miss_write        (miss_write),
    .miss_user         (miss_user),
    .miss_done         (miss_done),
    .miss_rsp          (miss_rsp),
    .prefetch_valid    (prefetch_valid),
    .prefetch_vpn      (prefetch_vpn),
    .prefetch_off      (stager_prefetch_off),
    .utlb_refill_valid (utlb_refill_valid),
    .utlb_refill_entry (utlb_refill_entry),
    .stage_fill_valid  (stage_fill_valid),
    .stage_fill_entry  (stage_fill_entry),
    .walk_req_valid    (walk_req_valid),
    .walk_req_ready    (walk_req_ready),
    .walk_vpn          (walk_vpn),
    .walk_write        (walk_write),
    .walk_user         (walk_user),
    .walk_background   (walk_background),
    .walk_done         (walk_done),
    .walk_fault        (walk_fault),
    .walk_fault_code   (walk_fault_code),
    .walk_large        (walk_large),
    .walk_entry        (walk_entry),
    .inval             (inval),
    .inval_pending     (inval_pending),
    .fault_inv_valid   (miss_fault_valid),
    .fault_inv_vpn     (miss_fault_vpn),
    .inspect_req       (miss_inspect_req),
    .inspect_struct    (miss_inspect_struct),
    .inspect_index     (miss_inspect_index),
    .inspect_done      (miss_inspect_done),
    .inspect_valid     (miss_inspect_valid),
    .inspect_global    (miss_inspect_global),
    .inspect_entry     (miss_inspect_entry),
    .inject_arm        (inject_arm[0]),
    .inject_used       (inject_used[0]),
    .parity_error      (parity_error[0])
  );

  // L2 CLIENTS: 0 walker, 1 descriptor loader
  logic [1:0]        l2c_req_valid;
  logic [1:0]        l2c_req_taken;
  logic [1:0][31:2]  l2c_req_addr;
  logic [1:0]        l2c_req_op;
  logic [1:0][63:0]  l2c_req_wdata;
  logic [1:0]        l2c_rsp_valid;
  logic [63:0]       l2c_rsp_data;
  logic              l2c_rsp_error;

  mmu_walker u_walker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctrl            (ctrl),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_vpn        (walk_vpn),
    .walk_write      (walk_write),
    .walk_user       (walk_user),
    .walk_background (walk_background),
    .walk_done       (walk_done),
    .walk_fault      (walk_fault),
    .walk_fault_code (walk_fault_code),
    .walk_large      (walk_large),
    .walk_entry      (walk_entry),
    .l2c_req_valid   (l2c_req_valid[0]),
    .l2c_req_taken   (l2c_req_taken[0]),
    .l2c_req_addr    (l2c_req_addr[0]),
    .l2c_req_op      (l2c_req_op[0]),
    .l2c_req_wdata   (l2c_req_wdata[0]),
    .l2c_rsp_valid   (l2c_rsp_valid[0]),
    .l2c_rsp_data    (l2c_rsp_data),
    .l2c_rsp_error   (l2c_rsp_error),
    .inval           (inval),
    .quiet           (walker_quiet),
    .inject_arm      (inject_arm[1]),
    .inject_used     (inject_used[1]),
    .parity_error    (parity_error[1])
  );

  // L2 PORT
  logic l2_rsp_ready_q;

  mmu_l2_port u_l2_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .c_req_valid  (l2c_req_valid),
    .c_req_taken  (l2c_req_taken),
    .c_req_addr   (l2c_req_addr),
    .c_req_op     (l2c_req_op),
    .c_req_wdata  (l2c_req_wdata),
    .c_rsp_valid  (l2c_rsp_valid),
    .c_rsp_data   (l2c_rsp_data),
    .c_rsp_error  (l2c_rsp_error),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_op    (l2_req_op),
    .l2_req_wdata (l2_req_wdata),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready_q),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_error (l2_rsp_error)
  );

  assign l2_rsp_ready = l2_rsp_ready_q && rst_n;

  // INVALIDATION CONTROLLER
  logic       inval_cmd_valid;
  mmu_inval_t inval_cmd;
  logic       inval_cmd_done;

  mmu_inval_ctrl #(
    .LANES (LANES)
  ) u_inval_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (inval_cmd_valid),
    .cmd              (inval_cmd),
    .cmd_done         (inval_cmd_done),
    .lane_fault_valid (fault_inv_valid),
    .lane_fault_vpn   (fault_inv_vpn),
    .miss_fault_valid (miss_fault_valid),
    .miss_fault_vpn   (miss_fault_vpn),
    .walker_quiet     (walker_quiet),
    .inval            (inval),
    .inval_pending    (inval_pending)
  );

  // SEGMENT AND CONTROL STATE
  logic             seg_we;
  logic [2:0]       seg_index;
  seg_desc_t        seg_wdata;
  logic             ldtr_we;
  logic [31:0]      ldtr_base_wdata;
  logic [31:0]      ldtr_limit_wdata;
  logic             ldtr_usable_wdata;
  logic             gdtr_we;
  logic [31:0]      gdtr_base_wdata;
  logic [15:0]      gdtr_limit_wdata;
  logic             ctrl_we;
  mmu_ctrl_t        ctrl_wdata;
  logic [31:0]      ldtr_base;
  logic [31:0]      ldtr_limit;
  logic             ldtr_usable;
  logic [31:0]      gdtr_base;
  logic [15:0]      gdtr_limit;

  mmu_seg_regs u_seg_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .seg_we            (seg_we),
    .seg_index         (seg_index),
    .seg_wdata         (seg_wdata),
    .ldtr_we           (ldtr_we),
    .ldtr_base_wdata   (ldtr_base_wdata),
    .ldtr_limit_wdata  (ldtr_limit_wdata),
    .ldtr_usable_wdata (ldtr_usable_wdata),
    .gdtr_we           (gdtr_we),
    .gdtr_base_wdata   (gdtr_base_wdata),
    .gdtr_limit_wdata  (gdtr_limit_wdata),
    .ctrl_we           (ctrl_we),
    .ctrl_wdata        (ctrl_wdata),
    .seg_regs          (seg_regs),
    .ctrl              (ctrl),
    .ldtr_base         (ldtr_base),
    .ldtr_limit        (ldtr_limit),
    .ldtr_usable       (ldtr_usable),
    .gdtr_base         (gdtr_base),
    .gdtr_limit        (gdtr_limit)
  );

  // DESCRIPTOR LOADER AND CACHE
  logic        load_start;
  logic [3:0]  load_op;
  logic [2:0]  load_sreg;
  logic [15:0] load_sel;
  logic [1:0]  load_cpl;
  logic        load_done;
  logic        load_fault;
  logic [3:0]  load_code;
  logic        cache_lookup_valid;
  logic [7:0]  cache_lookup_index;
  logic [30:0] cache_lookup_tag;
  logic        cache_lookup_hit;
  logic [63:0] cache_lookup_data;
  logic        cache_fill_valid;
  logic [7:0]  cache_fill_index;
  logic [30:0] cache_fill_tag;
  logic [63:0] cache_fill_data;

  mmu_desc_loader u_desc_loader (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (load_start),
    .op                 (load_op),
    .sreg               (load_sreg),
    .sel                (load_sel),
    .cpl                (load_cpl),
    .hint_off           (desc_prefetch_off),
    .done               (load_done),
    .fault              (load_fault),
    .code               (load_code),
    .pe                 (ctrl.pe),
    .seg_regs           (seg_regs),
    .ldtr_base          (ldtr_base),
    .ldtr_limit         (ldtr_limit),
    .ldtr_usable        (ldtr_usable),
    .gdtr_base          (gdtr_base),
    .gdtr_limit         (gdtr_limit),
    .seg_we             (seg_we),
    .seg_index          (seg_index),
    .seg_wdata          (seg_wdata),
    .ldtr_we            (ldtr_we),
    .ldtr_base_wdata    (ldtr_base_wdata),
    .ldtr_limit_wdata   (ldtr_limit_wdata),
    .ldtr_usable_wdata  (ldtr_usable_wdata),
    .l2c_req_valid      (l2c_req_valid[1]),
    .l2c_req_taken      (l2c_req_taken[1]),
    .l2c_req_addr       (l2c_req_addr[1]),
    .l2c_rsp_valid      (l2c_rsp_valid[1]),
    .l2c_rsp_data       (l2c_rsp_data),
    .l2c_rsp_error      (l2c_rsp_error),
    .cache_lookup_valid (cache_lookup_valid),
    .cache_lookup_index (cache_lookup_index),
    .cache_lookup_tag   (cache_lookup_tag),
    .cache_lookup_hit   (cache_lookup_hit),
    .cache_lookup_data  (cache_lookup_data),
    .cache_fill_valid   (cache_fill_valid),
    .cache_fill_index   (cache_fill_index),
    .cache_fill_tag     (cache_fill_tag),
    .cache_fill_data    (cache_fill_data)
  );

  assign l2c_req_op[1]    = L2_READ;
  assign l2c_req_wdata[1] = '0;

  mmu_desc_cache u_desc_cache (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lookup_valid (cache_lookup_valid),
    .lookup_index (cache_lookup_index),
    .lookup_tag   (cache_lookup_tag),
    .lookup_hit   (cache_lookup_hit),
    .lookup_data  (cache_lookup_data),
    .fill_valid   (cache_fill_valid),
    .fill_index   (cache_fill_index),
    .fill_tag     (cache_fill_tag),
    .fill_data    (cache_fill_data),
    .flush        (inval.valid && inval.desc),
    .inject_arm   (inject_arm[2]),
    .inject_used  (inject_used[2]),
    .parity_error (parity_error[2])
  );

  // AHB-LITE SLAVE AND CROSSING
  logic        cross_req;
  logic [3:0]  cross_reg;
  logic [19:0] cross_vpn;
  logic [2:0]  cross_bits;
  logic [11:0] cross_index;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic [24:0] cross_inspect;
  logic        slave_hreadyout;
  logic [31:0] slave_hrdata;
  logic        slave_hresp;

  mmu_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_edge_rst_n),
    .core_rst_n    (core_rst_fab_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (slave_hreadyout),
    .ahb_hrdata    (slave_hrdata),
    .ahb_hresp     (slave_hresp),
    .cross_req     (cross_req),
    .cross_reg     (cross_reg),
    .cross_vpn     (cross_vpn),
    .cross_bits    (cross_bits),
    .cross_index   (cross_index),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_inspect (cross_inspect)
  );

  // AHB RESPONSE IN RESET
  // The response registers take no reset, so that the first transfer after the release is served. While the
  // synchronised fabric reset is low every transfer gets a zero-wait OKAY with read data 0 and has no effect.
  assign ahb_hreadyout = slave_hreadyout || !fab_sync_rst_n;
  assign ahb_hresp     = slave_hresp && fab_sync_rst_n;
  assign ahb_hrdata    = slave_hrdata & {32{fab_sync_rst_n}};

  logic        ahb_cmd_valid;
  logic [3:0]  ahb_cmd_reg;
  logic [19:0] ahb_cmd_vpn;
  logic [2:0]  ahb_cmd_bits;
  logic [11:0] ahb_cmd_index;
  logic        ahb_cmd_done;
  logic [31:0] ahb_rsp_rdata;
  logic [24:0] ahb_rsp_inspect;

  mmu_ahb_core_side u_ahb_core_side (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fabric_rst_n  (core_rst_fab_n),
    .scan_en       (scan_en),
    .cross_req     (cross_req),
    .cross_reg     (cross_reg),
    .cross_vpn     (cross_vpn),
    .cross_bits    (cross_bits),
    .cross_index   (cross_index),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_inspect (cross_inspect),
    .cmd_valid     (ahb_cmd_valid),
    .cmd_reg       (ahb_cmd_reg),
    .cmd_vpn       (ahb_cmd_vpn),
    .cmd_bits      (ahb_cmd_bits),
    .cmd_index     (ahb_cmd_index),
    .cmd_done      (ahb_cmd_done),
    .cmd_rdata     (ahb_rsp_rdata),
    .cmd_inspect   (ahb_rsp_inspect)
  );

  // COMMAND UNIT AND CORE REGISTERS
  logic        sb_cmd_ready_q;
  logic        parity_clear;
  logic [2:0]  inject_set;
  logic [23:0] parity_count;
  logic        inspect_start;
  logic [11:0] inspect_index;
  logic        inspect_done;
  logic [31:0] inspect_tag;
  logic [24:0] inspect_data;

  mmu_cmd_unit u_cmd_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sb_cmd_valid     (sb_cmd_valid),
    .sb_cmd_ready     (sb_cmd_ready_q),
    .sb_cmd_op        (sb_cmd_op),
    .sb_cmd_sreg      (sb_cmd_sreg),
    .sb_cmd_sel       (sb_cmd_sel),
    .sb_cmd_data      (sb_cmd_data),
    .sb_rsp_valid     (sb_rsp_valid),
    .sb_rsp_fault     (sb_rsp_fault),
    .sb_rsp_code      (sb_rsp_code),
    .ahb_cmd_valid    (ahb_cmd_valid),
    .ahb_cmd_reg      (ahb_cmd_reg),
    .ahb_cmd_vpn      (ahb_cmd_vpn),
    .ahb_cmd_bits     (ahb_cmd_bits),
    .ahb_cmd_index    (ahb_cmd_index),
    .ahb_cmd_done     (ahb_cmd_done),
    .ahb_rsp_rdata    (ahb_rsp_rdata),
    .ahb_rsp_inspect  (ahb_rsp_inspect),
    .hold_accept      (hold_accept),
    .lanes_busy       (|lane_busy),
    .ctrl             (ctrl),
    .ctrl_we          (ctrl_we),
    .ctrl_wdata       (ctrl_wdata),
    .gdtr_we          (gdtr_we),
    .gdtr_base_wdata  (gdtr_base_wdata),
    .gdtr_limit_wdata (gdtr_limit_wdata),
    .load_start       (load_start),
    .load_op          (load_op),
    .load_sreg        (load_sreg),
    .load_sel         (load_sel),
    .load_cpl         (load_cpl),
    .load_done        (load_done),
    .load_fault       (load_fault),
    .load_code        (load_code),
    .inval_valid      (inval_cmd_valid),
    .inval_cmd        (inval_cmd),
    .inval_done       (inval_cmd_done),
    .parity_clear     (parity_clear),
    .inject_set       (inject_set),
    .parity_count     (parity_count),
    .inspect_start    (inspect_start),
    .inspect_index    (inspect_index),
    .inspect_done     (inspect_done),
    .inspect_tag      (inspect_tag),
    .inspect_data     (inspect_data),
    .stager_prefetch_off (stager_prefetch_off),
    .desc_prefetch_off   (desc_prefetch_off)
  );

  assign sb_cmd_ready = sb_cmd_ready_q && rst_n;

  mmu_core_regs #(
    .UTLB_ENTRIES (UTLB_ENTRIES)
  ) u_core_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .parity_error        (parity_error),
    .parity_clear        (parity_clear),
    .parity_count        (parity_count),
    .inject_set          (inject_set),
    .inject_arm          (inject_arm),
    .inject_used         (inject_used),
    .inspect_start       (inspect_start),
    .inspect_index       (inspect_index),
    .inspect_done        (inspect_done),
    .inspect_tag         (inspect_tag),
    .inspect_data        (inspect_data),
    .utlb_inspect_index  (utlb_inspect_index),
    .utlb_inspect_valid  (utlb_inspect_valid),
    .utlb_inspect_entry  (utlb_inspect_entry),
    .miss_inspect_req    (miss_inspect_req),
    .miss_inspect_struct (miss_inspect_struct),
    .miss_inspect_index  (miss_inspect_index),
    .miss_inspect_done   (miss_inspect_done),
    .miss_inspect_valid  (miss_inspect_valid),
    .miss_inspect_global (miss_inspect_global),
    .miss_inspect_entry  (miss_inspect_entry)
  );

endmodule
