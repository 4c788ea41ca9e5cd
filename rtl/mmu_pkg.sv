// Shared types and codes of the Minuet-MMU.
package mmu_pkg;

  // FAULT CODES
  localparam logic [3:0] FAULT_NONE      = 4'd0;
  localparam logic [3:0] FAULT_GP_LIMIT  = 4'd1;
  localparam logic [3:0] FAULT_SS_LIMIT  = 4'd2;
  localparam logic [3:0] FAULT_GP_ACCESS = 4'd3;
  localparam logic [3:0] FAULT_BUS       = 4'd4;
  localparam logic [3:0] FAULT_PAGE      = 4'd8;   // ORed with {U/S, W/R, P}

  // SEGMENT REGISTERS
  localparam logic [2:0] SEG_ES = 3'd0;
  localparam logic [2:0] SEG_CS = 3'd1;
  localparam logic [2:0] SEG_SS = 3'd2;
  localparam logic [2:0] SEG_DS = 3'd3;
  localparam logic [2:0] SEG_FS = 3'd4;
  localparam logic [2:0] SEG_GS = 3'd5;

  // SIDEBAND OPERATIONS
  localparam logic [3:0] SB_LOAD_SEG   = 4'd0;
  localparam logic [3:0] SB_LOAD_LDTR  = 4'd1;
  localparam logic [3:0] SB_WRITE_GDTR = 4'd2;
  localparam logic [3:0] SB_WRITE_CR0  = 4'd3;
  localparam logic [3:0] SB_WRITE_CR3  = 4'd4;
  localparam logic [3:0] SB_WRITE_CR4  = 4'd5;
  localparam logic [3:0] SB_INVLPG     = 4'd6;
  localparam logic [3:0] SB_FLUSH      = 4'd7;
  localparam logic [3:0] SB_HINT_FAR   = 4'd8;

  // SEGMENT LOAD CODES
  localparam logic [3:0] SEGF_NONE = 4'd0;
  localparam logic [3:0] SEGF_GP   = 4'd1;
  localparam logic [3:0] SEGF_NP   = 4'd2;
  localparam logic [3:0] SEGF_SS   = 4'd3;
  localparam logic [3:0] SEGF_BUS  = 4'd4;

  // L2 OPERATIONS
  localparam logic L2_READ = 1'b0;
  localparam logic L2_CAS  = 1'b1;

  // Hidden part of a segment register
  typedef struct packed {
    logic [15:0] sel;
    logic [31:0] base;
    logic [19:0] limit;
    logic        g;
    logic        db;
    logic [3:0]  kind;       // descriptor type field
    logic        s;
    logic [1:0]  dpl;
    logic        present;
    logic        usable;
  } seg_desc_t;

  // Control register bits used by the lanes and the miss path
  typedef struct packed {
    logic        pe;
    logic        pg;
    logic        wp;
    logic        pse;
    logic        pge;
    logic [19:0] dir_base;   // CR3[31:12]
  } mmu_ctrl_t;

  // One 4 KB translation
  typedef struct packed {
    logic [19:0] vpn;
    logic [19:0] pfn;
    logic        us;
    logic        rw;
    logic        dirty;
    logic        pcd;
    logic        pwt;
    logic        global_page;
  } tlb_entry_t;

  // Result of a translation, as driven on a response port
  typedef struct packed {
    logic        fault;
    logic [3:0]  fault_code;
    logic [31:0] paddr;
    logic        crossing;
    logic [19:0] paddr_next;
    logic        pcd;
    logic        pwt;
    logic        pcd_next;
    logic        pwt_next;
  } mmu_rsp_t;

  // Invalidation event, one cycle wide
  typedef struct packed {
    logic        valid;      // an event in this cycle
    logic        all;        // every translation, global ones too
    logic        nonglobal;  // every non-global translation
    logic        page;       // translations of page vpn
    logic [19:0] vpn;
    logic        pdc;        // the page-directory cache
    logic        desc;       // the descriptor cache
  } mmu_inval_t;

endpackage
