// Two-level page walker with the page-directory cache and A/D setting by compare-and-swap.
module mmu_walker
  import mmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  mmu_ctrl_t       ctrl,

  // WALK REQUESTS
  input  logic            walk_req_valid,
  output logic            walk_req_ready,
  input  logic [19:0]     walk_vpn,
  input  logic            walk_write,
  input  logic            walk_user,
  input  logic            walk_background,
  output logic            walk_done,
  output logic            walk_fault,
  output logic [3:0]      walk_fault_code,
  output logic            walk_large,
  output tlb_entry_t      walk_entry,

  // L2 CLIENT
  output logic            l2c_req_valid,
  input  logic            l2c_req_taken,
  output logic [31:2]     l2c_req_addr,
  output logic            l2c_req_op,
  output logic [63:0]     l2c_req_wdata,
  input  logic            l2c_rsp_valid,
  input  logic [63:0]     l2c_rsp_data,
  input  logic            l2c_rsp_error,

  // INVALIDATION
  input  mmu_inval_t      inval,
  output logic            quiet,          // no L2 access outstanding and no background walk left

  // PARITY OF THE PAGE-DIRECTORY CACHE
  input  logic            inject_arm,
  output logic            inject_used,
  output logic            parity_error
);

  // ENTRY BITS
  localparam int P_BIT   = 0;
  localparam int RW_BIT  = 1;
  localparam int US_BIT  = 2;
  localparam int PWT_BIT = 3;
  localparam int PCD_BIT = 4;
  localparam int A_BIT   = 5;
  localparam int D_BIT   = 6;
  localparam int PS_BIT  = 7;
  localparam int G_BIT   = 8;

  typedef enum logic [2:0] {
    IDLE,
    PDC_CHECK,
    OFFER,
    WAIT,
    DONE,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    PDE_READ,
    PTE_READ,
    PDE_CAS,
    PTE_CAS
  } step_t;

  state_t      state;
  step_t       step;
  logic [19:0] vpn;
  logic        write;
  logic        user;
  logic        background;
  logic        stale;
  logic        pdc_holds;        // the cache holds this walk's PDE already
  logic        large_page;
  logic [31:0] pde;
  logic [31:0] pte;
  logic        fault;
  logic [3:0]  fault_code;

  logic        abort;
  logic        response;
  logic [31:0] word;
  logic        word_high;
  logic [31:0] pde_new;
  logic [31:0] pte_new;
  logic        large_now;
  logic        user_ok;
  logic        write_ok;
  logic        pte_needs_cas;
  logic        cas_failed;
  logic        pdc_hit;
  logic [19:0] pdc_pt_base;
  logic        pdc_us;
  logic        pdc_rw;
  logic        fill;
  logic [31:0] fill_word;
  logic [3:0]  page_code_absent;
  logic [3:0]  page_code_denied;
  logic        finish;
  logic        set_fault;
  logic [3:0]  new_code;
  step_t       next_step;
  logic        accept;
  logic        pde_load;
  logic        pte_load;
  logic [31:0] pde_source;
  logic [31:0] pte_source;
  logic        request_clk;
  logic        pde_clk;
  logic        pte_clk;

  // BACKGROUND ABORT
  // A background walk stops at any invalidation and when a lane walk waits for the walker.
  assign abort = background & (inval.valid | (walk_req_valid & ~walk_background));

  // L2 REQUEST
  assign pde_new = pde | (32'd1 << A_BIT) | ((large_page & write) ? (32'd1 << D_BIT) : 32'd0);
  assign pte_new = pte | (32'd1 << A_BIT) | (write ? (32'd1 << D_BIT) : 32'd0);

  assign l2c_req_valid = (state == OFFER) & ~abort;
  assign l2c_req_op    = (step == PDE_CAS) || (step == PTE_CAS);

  always_comb begin
    case (step)
      PDE_READ: begin
        l2c_req_addr  = {ctrl.dir_base, vpn[19:10]};
        l2c_req_wdata = '0;
      end
      PDE_CAS: begin
        l2c_req_addr  = {ctrl.dir_base, vpn[19:10]};
        l2c_req_wdata = {pde, pde_new};
      end
      PTE_READ: begin
        l2c_req_addr  = {pde[31:12], vpn[9:0]};
        l2c_req_wdata = '0;
      end
      default: begin
        l2c_req_addr  = {pde[31:12], vpn[9:0]};
        l2c_req_wdata = {pte, pte_new};
      end
    endcase
  end

  // RESPONSE WORD
  // A read returns the aligned 8 bytes, so address bit 2 (LA[22] for the PDE,
  // LA[12] for the PTE) picks the entry. A compare-and-swap returns its word in 31:0.
  assign response  = (state == WAIT) & l2c_rsp_valid;
  assign word_high = (step == PDE_READ) ? vpn[10] : vpn[0];
  assign word      = (l2c_req_op || !word_high) ? l2c_rsp_data[31:0] : l2c_rsp_data[63:32];

  assign large_now  = ctrl.pse & word[PS_BIT];
  assign cas_failed = l2c_rsp_data[31:0] != l2c_req_wdata[63:32];

  // PERMISSION
  // The PDE alone decides for a 4 MB page, the AND of both entries for a 4 KB page.
  always_comb begin
    if (step == PDE_READ) begin
      user_ok  = ~user | word[US_BIT];
      write_ok = ~write | word[RW_BIT] | (~user & ~ctrl.wp);
    end else begin
      user_ok  = ~user | (pde[US_BIT] & word[US_BIT]);
      write_ok = ~write | (pde[RW_BIT] & word[RW_BIT]) | (~user & ~ctrl.wp);
    end
  end

  assign pte_needs_cas    = ~pte[A_BIT] | (write & ~pte[D_BIT]);
  assign page_code_absent = {1'b1, user, write, 1'b0};
  assign page_code_denied = {1'b1, user, write, 1'b1};

  // PAGE-DIRECTORY CACHE
  // Filled with a 4 KB-table PDE once it is known with A set: from the read, or
  // after its compare-and-swap. No fill once an invalidation was seen in this walk.
  always_comb begin
    fill      = 1'b0;
    fill_word = pde;
    if (response && !l2c_rsp_error && (step == PDE_READ)) begin
      fill      = word[P_BIT] & ~large_now & word[A_BIT];
      fill_word = word;
    end
    if (response && !l2c_rsp_error && (step == PDE_CAS) && !cas_failed) begin
      fill      = ~large_page;
      fill_word = pde_new;
    end
    fill = fill & ~pdc_holds & ~stale & ~inval.valid & ~abort;
  end

  mmu_pdc u_pdc (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid   (walk_req_valid & walk_req_ready),
    .read_index   (walk_vpn[19:10]),
    .hit          (pdc_hit),
    .pt_base      (pdc_pt_base),
    .us           (pdc_us),
    .rw           (pdc_rw),
    .parity_error (parity_error),
    .fill_valid   (fill),
    .fill_index   (vpn[19:10]),
    .fill_pt_base (fill_word[31:12]),
    .fill_us      (fill_word[US_BIT]),
    .fill_rw      (fill_word[RW_BIT]),
    .inject_arm   (inject_arm),
    .inject_used  (inject_used),
    .clear_all    (inval.valid & inval.pdc)
  );

  // RESPONSE DECODE
  // Checks in the order of the specification: bus error, P, permission, then the
  // compare-and-swaps, PDE first. A background walk never writes, so it ends
  // (as a fault that the miss unit drops) where a compare-and-swap would be needed.
  always_comb begin
    finish    = 1'b0;
    set_fault = 1'b0;
    new_code  = FAULT_NONE;
    next_step = step;
    if (l2c_rsp_error) begin
      finish    = 1'b1;
      set_fault = 1'b1;
      new_code  = FAULT_BUS;
    end else begin
      case (step)
        PDE_READ: begin
          if (!word[P_BIT]) begin
            finish    = 1'b1;
            set_fault = 1'b1;
            new_code  = page_code_absent;
          end else if (large_now && (!user_ok || !write_ok)) begin
            finish    = 1'b1;
            set_fault = 1'b1;
            new_code  = page_code_denied;
          end else if (large_now && (!word[A_BIT] || (write && !word[D_BIT]))) begin
            finish    = background;
            set_fault = background;
            next_step = PDE_CAS;
          end else if (large_now) begin
            finish    = 1'b1;
          end else if (!word[A_BIT] && background) begin
            finish    = 1'b1;
            set_fault = 1'b1;
          end else begin
            next_step = PTE_READ;
          end
        end
        PTE_READ: begin
          if (!word[P_BIT]) begin
            finish    = 1'b1;
            set_fault = 1'b1;
            new_code  = page_code_absent;
          end else if (!user_ok || !write_ok) begin
            finish    = 1'b1;
            set_fault = 1'b1;
            new_code  = page_code_denied;
          end else if (!pde[A_BIT]) begin
            finish    = background;
            set_fault = background;
            next_step = PDE_CAS;
          end else if (!word[A_BIT] || (write && !word[D_BIT])) begin
            finish    = background;
            set_fault = background;
            next_step = PTE_CAS;
          end else begin
            finish    = 1'b1;
          end
        end
        PDE_CAS: begin
          if (cas_failed) begin
            next_step = PDE_READ;
          end else if (large_page || !pte_needs_cas) begin
            finish    = 1'b1;
          end else begin
            next_step = PTE_CAS;
          end
        end
        default: begin
          if (cas_failed) begin
            next_step = PDE_READ;
          end else begin
            finish    = 1'b1;
          end
        end
      endcase
    end
  end

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (walk_req_valid) begin
            state <= PDC_CHECK;
          end
        end
        PDC_CHECK: begin
          state <= abort ? IDLE : OFFER;
        end
        OFFER: begin
          if (abort) begin
            state <= IDLE;
          end else if (l2c_req_taken) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abort) begin
            state <= l2c_rsp_valid ? IDLE : DRAIN;
          end else if (l2c_rsp_valid) begin
            state <= finish ? DONE : OFFER;
          end
        end
        DRAIN: begin
          if (l2c_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WALK DATA
  assign accept     = (state == IDLE) & walk_req_valid;
  assign pde_load   = (state == PDC_CHECK) | (response & ~l2c_rsp_error & ((step == PDE_READ) | ((step == PDE_CAS) & ~cas_failed)));
  assign pte_load   = response & ~l2c_rsp_error & ((step == PTE_READ) | ((step == PTE_CAS) & ~cas_failed));
  assign pde_source = (state == PDC_CHECK) ? {pdc_pt_base, 6'd0, 1'b1, 2'd0, pdc_us, pdc_rw, 1'b1}
                    : (step == PDE_READ) ? word
                    : pde_new;
  assign pte_source = (step == PTE_READ) ? word : pte_new;

  mmu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  mmu_clock_gate u_pde_gate (
    .clk         (clk),
    .enable      (pde_load),
    .test_enable (scan_en),
    .gated_clk   (pde_clk)
  );

  mmu_clock_gate u_pte_gate (
    .clk         (clk),
    .enable      (pte_load),
    .test_enable (scan_en),
    .gated_clk   (pte_clk)
  );

  always_ff @(posedge request_clk) begin
    vpn        <= walk_vpn;
    write      <= walk_write;
    user       <= walk_user;
    background <= walk_background;
  end

  always_ff @(posedge pde_clk) begin
    pde <= pde_source;
  end

  always_ff @(posedge pte_clk) begin
    pte <= pte_source;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      large_page <= 1'b0;
      fault      <= 1'b0;
      fault_code <= FAULT_NONE;
    end
    if (state == PDC_CHECK) begin
      step <= pdc_hit ? PTE_READ : PDE_READ;
    end
    if (response) begin
      step <= next_step;
      if ((step == PDE_READ) && !l2c_rsp_error) begin
        large_page <= large_now;
      end
      if (set_fault) begin
        fault      <= 1'b1;
        fault_code <= new_code;
      end
    end
  end

  // STALE AND CACHE FLAGS
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      stale   <= 1'b0;
      pdc_holds <= 1'b0;
    end else begin
      if (inval.valid) begin
        stale <= 1'b1;
      end
      if ((state == PDC_CHECK && pdc_hit) || fill) begin
        pdc_holds <= 1'b1;
      end
    end
  end

  // WALK RESULT
  assign walk_req_ready  = state == IDLE;
  assign walk_done       = state == DONE;
  assign walk_fault      = fault;
  assign walk_fault_code = fault_code;
  assign walk_large      = large_page;
  assign quiet           = state == IDLE;

  assign walk_entry.vpn         = vpn;
  assign walk_entry.pfn         = large_page ? {pde[31:22], vpn[9:0]} : pte[31:12];
  assign walk_entry.us          = large_page ? pde[US_BIT] : (pde[US_BIT] & pte[US_BIT]);
  assign walk_entry.rw          = large_page ? pde[RW_BIT] : (pde[RW_BIT] & pte[RW_BIT]);
  assign walk_entry.dirty       = large_page ? pde[D_BIT] : pte[D_BIT];
  assign walk_entry.pcd         = large_page ? pde[PCD_BIT] : pte[PCD_BIT];
  assign walk_entry.pwt         = large_page ? pde[PWT_BIT] : pte[PWT_BIT];
  assign walk_entry.global_page = (large_page ? pde[G_BIT] : pte[G_BIT]) & ctrl.pge;

endmodule
