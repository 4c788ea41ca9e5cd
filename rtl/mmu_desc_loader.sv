// Descriptor loader: segment and LDTR loads with their checks, far-transfer hints into the descriptor cache.
module mmu_desc_loader
  import mmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // COMMAND
  input  logic             start,            // one cycle, while the loader is idle
  input  logic [3:0]       op,               // SB_LOAD_SEG, SB_LOAD_LDTR or SB_HINT_FAR
  input  logic [2:0]       sreg,
  input  logic [15:0]      sel,
  input  logic [1:0]       cpl,
  input  logic             hint_off,         // CONTROL bit 1: a hint reads nothing
  output logic             done,             // one cycle, with fault and code
  output logic             fault,
  output logic [3:0]       code,

  // ARCHITECTURAL STATE
  input  logic             pe,               // CR0.PE
  input  seg_desc_t [5:0]  seg_regs,
  input  logic [31:0]      ldtr_base,
  input  logic [31:0]      ldtr_limit,
  input  logic             ldtr_usable,
  input  logic [31:0]      gdtr_base,
  input  logic [15:0]      gdtr_limit,

  // STATE WRITES, in the cycle of done
  output logic             seg_we,
  output logic [2:0]       seg_index,
  output seg_desc_t        seg_wdata,
  output logic             ldtr_we,
  output logic [31:0]      ldtr_base_wdata,
  output logic [31:0]      ldtr_limit_wdata,
  output logic             ldtr_usable_wdata,

  // L2 CLIENT, reads only
  output logic             l2c_req_valid,
  input  logic             l2c_req_taken,
  output logic [31:2]      l2c_req_addr,
  input  logic             l2c_rsp_valid,
  input  logic [63:0]      l2c_rsp_data,
  input  logic             l2c_rsp_error,

  // DESCRIPTOR CACHE
  output logic             cache_lookup_valid,
  output logic [7:0]       cache_lookup_index,
  output logic [30:0]      cache_lookup_tag,
  input  logic             cache_lookup_hit,
  input  logic [63:0]      cache_lookup_data,
  output logic             cache_fill_valid,
  output logic [7:0]       cache_fill_index,
  output logic [30:0]      cache_fill_tag,
  output logic [63:0]      cache_fill_data
);

  typedef enum logic [2:0] {
    IDLE,
    PREP,     // selector checks, descriptor address, cache lookup
    READ0,    // first (or only) aligned 8 bytes
    WAIT0,
    READ1,    // second 8 bytes of a descriptor that is not 8-byte aligned
    WAIT1,
    SETTLE,   // the cached copy matched, or checks on the descriptor read and a cache fill
    COMMIT
  } state_t;

  state_t state_q;
  state_t state_d;

  // COMMAND REGISTERS
  logic [3:0]  op_q;
  logic [2:0]  sreg_q;
  logic [15:0] sel_q;
  logic [1:0]  cpl_q;

  always_ff @(posedge clk) begin
    if (start) begin
      op_q   <= op;
      sreg_q <= sreg;
      sel_q  <= sel;
      cpl_q  <= cpl;
    end
  end

  logic is_seg;
  logic is_ldtr;
  logic is_hint;

  assign is_seg  = (op_q == SB_LOAD_SEG);
  assign is_ldtr = (op_q == SB_LOAD_LDTR);
  assign is_hint = !is_seg && !is_ldtr;

  // SELECTOR CHECKS
  logic        table_local;
  logic        null_sel;
  logic [31:0] table_base;
  logic [31:0] table_limit;
  logic        beyond_limit;
  logic        ldt_missing;
  logic        sreg_reserved;
  logic        sreg_code;
  logic        sreg_stack;

  assign table_local   = sel_q[2];
  assign null_sel      = (sel_q[15:3] == 13'd0) && !table_local;
  assign table_base    = table_local ? ldtr_base : gdtr_base;
  assign table_limit   = table_local ? ldtr_limit : {16'd0, gdtr_limit};
  assign beyond_limit  = ({16'd0, sel_q[15:3], 3'b111} > table_limit);
  assign ldt_missing   = table_local && !ldtr_usable;
  assign sreg_reserved = (sreg_q > SEG_GS);
  assign sreg_code     = (sreg_q == SEG_CS);
  assign sreg_stack    = (sreg_q == SEG_SS);

  // Outcome of PREP: a fault, a register write without a descriptor, or a descriptor read.
  logic prep_fault;
  logic prep_read;

  always_comb begin
    prep_fault = 1'b0;
    prep_read  = 1'b0;
    if (is_seg) begin
      if (sreg_reserved) begin
        prep_fault = 1'b1;
      end else if (!pe) begin
        prep_read = 1'b0;
      end else if (null_sel) begin
        prep_fault = sreg_code || sreg_stack;
      end else if (ldt_missing || beyond_limit) begin
        prep_fault = 1'b1;
      end else begin
        prep_read = 1'b1;
      end
    end else if (is_ldtr) begin
      if (null_sel) begin
        prep_read = 1'b0;
      end else if (table_local || beyond_limit) begin
        prep_fault = 1'b1;
      end else begin
        prep_read = 1'b1;
      end
    end else begin
      prep_read = pe && !null_sel && !ldt_missing && !beyond_limit;
    end
  end

  // Real-mode load (base = sel << 4) or null selector (unusable). The rest is kept.
  seg_desc_t current;
  seg_desc_t prep_value;

  assign current = seg_regs[(sreg_q > SEG_GS) ? SEG_ES : sreg_q];

  always_comb begin
    prep_value        = current;
    prep_value.sel    = sel_q;
    prep_value.usable = is_seg && !pe;
    if (!pe) begin
      prep_value.base = {12'd0, sel_q, 4'd0};
    end
  end

  // CACHE TAG
  // The table base is folded into the tag, so a copy from another table seldom hits.
  logic [30:0] tag;
  logic        match_q;

  assign tag = {table_local, sel_q[15:11], table_base[31:7] ^ {18'd0, table_base[6:0]}};

  assign cache_lookup_valid = (state_q == PREP) && prep_read;
  assign cache_lookup_index = sel_q[10:3];
  assign cache_lookup_tag   = tag;
  assign cache_fill_valid   = (state_q == SETTLE) && !match_q;
  assign cache_fill_index   = sel_q[10:3];
  assign cache_fill_tag     = tag;

  // DESCRIPTOR ADDRESS
  logic [31:0] address_q;
  logic        aligned;

  always_ff @(posedge clk) begin
    if (state_q == PREP) begin
      address_q <= table_base + {16'd0, sel_q[15:3], 3'b000};
    end
  end

  assign aligned = (address_q[2:0] == 3'd0);

  // L2 REQUESTS
  logic [31:3] second_word;

  assign second_word   = address_q[31:3] + 29'd1;
  assign l2c_req_valid = (state_q == READ0) || (state_q == READ1);
  assign l2c_req_addr  = (state_q == READ1) ? {second_word, 1'b0} : {address_q[31:3], 1'b0};

  // DESCRIPTOR FROM L2
  logic         arrived;
  logic         bus_error;
  logic [63:0]  first_q;
  logic [119:0] pair;
  logic [63:0]  read_desc;

  assign arrived   = l2c_rsp_valid && ((state_q == WAIT0) || (state_q == WAIT1));
  assign bus_error = arrived && l2c_rsp_error;
  assign pair      = {l2c_rsp_data[55:0], first_q};

  always_comb begin
    read_desc = l2c_rsp_data;
    if (state_q == WAIT1) begin
      case (address_q[2:0])
        3'd1:    read_desc = pair[71:8];
        3'd2:    read_desc = pair[79:16];
        3'd3:    read_desc = pair[87:24];
        3'd4:    read_desc = pair[95:32];
        3'd5:    read_desc = pair[103:40];
        3'd6:    read_desc = pair[111:48];
        3'd7:    read_desc = pair[119:56];
        default: read_desc = pair[63:0];
      endcase
    end
  end

  logic first_clk;

  mmu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (arrived && (state_q == WAIT0)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= l2c_rsp_data;
  end

  // DESCRIPTOR REGISTER
  // It holds the cached copy until the read returns, then the descriptor read if they differ.
  logic        lookup_q;
  logic        hit_q;
  logic        fresh_q;
  logic        checked_q;
  logic [63:0] desc_q;
  logic        desc_complete;
  logic        cache_match;
  logic        take_read;
  logic        desc_clk;

  assign desc_complete = arrived && !l2c_rsp_error && ((state_q == WAIT1) || aligned);
  assign cache_match   = hit_q && checked_q && (desc_q == read_desc);
  assign take_read     = desc_complete && !cache_match;

  mmu_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (lookup_q || take_read),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_q <= lookup_q ? cache_lookup_data : read_desc;
  end

  // The 64-bit compare ends in match_q, so the result leaves from flops one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q  <= 1'b0;
      hit_q     <= 1'b0;
      fresh_q   <= 1'b0;
      match_q   <= 1'b0;
      checked_q <= 1'b0;
    end else begin
      lookup_q <= cache_lookup_valid;
      fresh_q  <= lookup_q || take_read;
      match_q  <= desc_complete && cache_match;
      if (state_q == PREP) begin
        hit_q     <= 1'b0;
        checked_q <= 1'b0;
      end else begin
        if (lookup_q) begin
          hit_q <= cache_lookup_hit;
        end
        checked_q <= checked_q || fresh_q;
      end
    end
  end

  assign cache_fill_data = desc_q;

  // DESCRIPTOR CHECKS
  logic [1:0] desc_dpl;
  logic [3:0] desc_kind;
  logic       desc_s;
  logic       desc_present;
  logic       is_code;
  logic       conforming;
  logic       readable;
  logic       writable_data;
  logic [1:0] rpl;
  logic       code_bad;
  logic       stack_bad;
  logic       data_bad;
  logic       ldt_bad;
  logic       type_bad;
  logic [3:0] desc_code;
  seg_desc_t  desc_value;

  assign desc_dpl      = desc_q[46:45];
  assign desc_kind     = desc_q[43:40];
  assign desc_s        = desc_q[44];
  assign desc_present  = desc_q[47];
  assign is_code       = desc_s && desc_kind[3];
  assign conforming    = desc_kind[2];
  assign readable      = desc_kind[1];
  assign writable_data = desc_s && !desc_kind[3] && desc_kind[1];
  assign rpl           = sel_q[1:0];

  assign code_bad  = !is_code || (!conforming && (desc_dpl != cpl_q)) || (conforming && (desc_dpl > cpl_q));
  assign stack_bad = !writable_data || (rpl != cpl_q) || (desc_dpl != cpl_q);
  assign data_bad  = !desc_s || (is_code && !readable) ||
                     ((!is_code || !conforming) && ((desc_dpl < cpl_q) || (desc_dpl < rpl)));
  assign ldt_bad   = desc_s || (desc_kind != 4'd2);

  always_comb begin
    if (is_ldtr) begin
      type_bad = ldt_bad;
    end else if (sreg_code) begin
      type_bad = code_bad;
    end else if (sreg_stack) begin
      type_bad = stack_bad;
    end else begin
      type_bad = data_bad;
    end
  end

  always_comb begin
    if (type_bad) begin
      desc_code = SEGF_GP;
    end else if (!desc_present) begin
      desc_code = (is_seg && sreg_stack) ? SEGF_SS : SEGF_NP;
    end else begin
      desc_code = SEGF_NONE;
    end
  end

  assign desc_value = '{
    sel:     sel_q,
    base:    {desc_q[63:56], desc_q[39:16]},
    limit:   {desc_q[51:48], desc_q[15:0]},
    g:       desc_q[55],
    db:      desc_q[54],
    kind:    desc_kind,
    s:       desc_s,
    dpl:     desc_dpl,
    present: desc_present,
    usable:  1'b1
  };

  // RESULT REGISTER
  logic       result_fault_q;
  logic [2:0] result_code_q;      // load codes are below 8
  seg_desc_t  result_value_q;
  logic       prep_done;
  logic       result_load;
  logic       result_clk;

  assign prep_done   = (state_q == PREP) && !prep_read;
  assign result_load = prep_done || bus_error || fresh_q;

  mmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (prep_done) begin
      result_fault_q <= prep_fault;
      result_code_q  <= prep_fault ? SEGF_GP[2:0] : SEGF_NONE[2:0];
      result_value_q <= prep_value;
    end else if (bus_error) begin
      result_fault_q <= 1'b1;
      result_code_q  <= SEGF_BUS[2:0];
    end else begin
      result_fault_q <= (desc_code != SEGF_NONE);
      result_code_q  <= desc_code[2:0];
      result_value_q <= desc_value;
    end
  end

  // STATE MACHINE
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE:    if (start) state_d = PREP;
      PREP:    state_d = (prep_read && !(is_hint && hint_off)) ? READ0 : COMMIT;
      READ0:   if (l2c_req_taken) state_d = WAIT0;
      WAIT0: begin
        if (bus_error) begin
          state_d = COMMIT;
        end else if (desc_complete) begin
          state_d = SETTLE;
        end else if (arrived) begin
          state_d = READ1;
        end
      end
      READ1:   if (l2c_req_taken) state_d = WAIT1;
      WAIT1: begin
        if (bus_error) begin
          state_d = COMMIT;
        end else if (desc_complete) begin
          state_d = SETTLE;
        end
      end
      SETTLE:  state_d = (is_hint || match_q) ? IDLE : COMMIT;
      COMMIT:  state_d = IDLE;
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // RESULT
  // A matching cached copy was checked while the read was in flight, so its result is ready.
  // A hint ends quietly after its fill, whatever the descriptor holds.
  logic finish;

  assign finish = (state_q == COMMIT) || ((state_q == SETTLE) && (is_hint || match_q));

  assign done  = finish;
  assign fault = finish && !is_hint && result_fault_q;
  assign code  = (finish && !is_hint) ? {1'b0, result_code_q} : SEGF_NONE;

  assign seg_we            = finish && is_seg && !result_fault_q;
  assign seg_index         = sreg_q;
  assign seg_wdata         = result_value_q;
  assign ldtr_we           = finish && is_ldtr && !result_fault_q;
  assign ldtr_base_wdata   = result_value_q.base;
  assign ldtr_limit_wdata  = result_value_q.g ? {result_value_q.limit, 12'hFFF} : {12'd0, result_value_q.limit};
  assign ldtr_usable_wdata = result_value_q.usable;

endmodule
