// Command unit: sideband and AHB commands one at a time, executed on drained lanes.
module mmu_cmd_unit
  import mmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SIDEBAND PINS
  input  logic         sb_cmd_valid,
  output logic         sb_cmd_ready,       // straight from a flop; the top gates it with the pin reset
  input  logic [3:0]   sb_cmd_op,
  input  logic [2:0]   sb_cmd_sreg,
  input  logic [15:0]  sb_cmd_sel,
  input  logic [31:0]  sb_cmd_data,
  output logic         sb_rsp_valid,
  output logic         sb_rsp_fault,
  output logic [3:0]   sb_rsp_code,

  // AHB COMMANDS FROM THE CROSSING, fields stable while valid
  input  logic         ahb_cmd_valid,      // held until ahb_cmd_done
  input  logic [3:0]   ahb_cmd_reg,        // register word offset
  input  logic [19:0]  ahb_cmd_vpn,        // write data 31:12
  input  logic [2:0]   ahb_cmd_bits,       // write data 2:0
  input  logic [11:0]  ahb_cmd_index,      // inspection entry and structure
  output logic         ahb_cmd_done,
  output logic [31:0]  ahb_rsp_rdata,
  output logic [24:0]  ahb_rsp_inspect,    // INSPECT_DATA without its zero bits

  // LANES
  output logic         hold_accept,
  input  logic         lanes_busy,

  // ARCHITECTURAL STATE
  input  mmu_ctrl_t    ctrl,
  output logic         ctrl_we,
  output mmu_ctrl_t    ctrl_wdata,
  output logic         gdtr_we,
  output logic [31:0]  gdtr_base_wdata,
  output logic [15:0]  gdtr_limit_wdata,

  // DESCRIPTOR LOADER
  output logic         load_start,
  output logic [3:0]   load_op,
  output logic [2:0]   load_sreg,
  output logic [15:0]  load_sel,
  output logic [1:0]   load_cpl,
  input  logic         load_done,
  input  logic         load_fault,
  input  logic [3:0]   load_code,

  // INVALIDATION
  output logic         inval_valid,        // held until inval_done
  output mmu_inval_t   inval_cmd,
  input  logic         inval_done,

  // CORE REGISTERS
  output logic         parity_clear,
  output logic [2:0]   inject_set,
  input  logic [23:0]  parity_count,
  output logic         inspect_start,
  output logic [11:0]  inspect_index,
  input  logic         inspect_done,
  input  logic [31:0]  inspect_tag,
  input  logic [24:0]  inspect_data,

  // CONTROL REGISTER
  output logic         stager_prefetch_off,  // CONTROL bit 0
  output logic         desc_prefetch_off     // CONTROL bit 1
);

  // AHB REGISTER OFFSETS IN THE CORE DOMAIN
  localparam logic [3:0] REG_FLUSH   = 4'd2;
  localparam logic [3:0] REG_INVLPG  = 4'd3;
  localparam logic [3:0] REG_PCOUNT  = 4'd4;
  localparam logic [3:0] REG_PCLEAR  = 4'd5;
  localparam logic [3:0] REG_PINJECT = 4'd6;
  localparam logic [3:0] REG_CONTROL = 4'd7;
  localparam logic [3:0] REG_INSPECT = 4'd9;
  localparam logic [3:0] REG_CONTROL_READ = 4'd15;   // the crossing's code for a read of CONTROL

  typedef enum logic [2:0] {
    IDLE,
    OFFER,         // sb_cmd_ready is high in this cycle
    CHECK,         // was the offer taken?
    DRAIN,         // wait for the lanes to empty
    EXEC,
    WAIT_LOAD,
    WAIT_INVAL,
    WAIT_INSPECT
  } state_t;

  state_t state_q;
  logic   finish;

  // SIDEBAND CAPTURE
  // Every pin goes into a flop first. Ready is raised only once a command has been seen,
  // and together with hold_accept, so that no request is accepted after the command.
  logic        sb_valid_q;
  logic [3:0]  sb_op_q;
  logic [2:0]  sb_sreg_q;
  logic [15:0] sb_sel_q;
  logic [31:0] sb_data_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid_q <= 1'b0;
    end else begin
      sb_valid_q <= sb_cmd_valid;
    end
  end

  // The fields are held from the accepting edge until the command has finished.
  logic sb_capture;

  assign sb_capture = (state_q == IDLE) || (state_q == OFFER) || finish || ((state_q == CHECK) && !sb_valid_q);

  always_ff @(posedge clk) begin
    if (sb_capture) begin
      sb_op_q   <= sb_cmd_op;
      sb_sreg_q <= sb_cmd_sreg;
      sb_sel_q  <= sb_cmd_sel;
      sb_data_q <= sb_cmd_data;
    end
  end

  assign sb_cmd_ready = ready_q;

  // DECODE
  logic from_ahb_q;
  logic sb_hint;
  logic sb_load;
  logic cr0_flush;

  assign sb_hint   = (sb_op_q == SB_HINT_FAR);
  assign sb_load   = (sb_op_q == SB_LOAD_SEG) || (sb_op_q == SB_LOAD_LDTR) || sb_hint;
  assign cr0_flush = (sb_data_q[31] != ctrl.pg) || (sb_data_q[16] != ctrl.wp);

  // Invalidation of the command, if it has one.
  mmu_inval_t exec_inval;
  logic       exec_inval_valid;

  always_comb begin
    exec_inval       = '0;
    exec_inval_valid = 1'b0;
    if (from_ahb_q) begin
      if (ahb_cmd_reg == REG_FLUSH) begin
        exec_inval_valid     = ahb_cmd_bits[0] || ahb_cmd_bits[1];
        exec_inval.all       = ahb_cmd_bits[0];
        exec_inval.nonglobal = !ahb_cmd_bits[0];
        exec_inval.pdc       = 1'b1;
        exec_inval.desc      = ahb_cmd_bits[0];
      end else if (ahb_cmd_reg == REG_INVLPG) begin
        exec_inval_valid = 1'b1;
        exec_inval.page  = 1'b1;
        exec_inval.vpn   = ahb_cmd_vpn;
        exec_inval.pdc   = 1'b1;
      end
    end else begin
      case (sb_op_q)
        SB_WRITE_CR0: begin
          exec_inval_valid = cr0_flush;
          exec_inval.all   = 1'b1;
          exec_inval.pdc   = 1'b1;
        end
        SB_WRITE_CR3: begin
          exec_inval_valid     = 1'b1;
          exec_inval.nonglobal = 1'b1;
          exec_inval.pdc       = 1'b1;
        end
        SB_WRITE_CR4: begin
          exec_inval_valid = 1'b1;
          exec_inval.all   = 1'b1;
          exec_inval.pdc   = 1'b1;
        end
        SB_INVLPG: begin
          exec_inval_valid = 1'b1;
          exec_inval.page  = 1'b1;
          exec_inval.vpn   = sb_data_q[31:12];
          exec_inval.pdc   = 1'b1;
        end
        SB_FLUSH: begin
          exec_inval_valid = 1'b1;
          exec_inval.all   = 1'b1;
          exec_inval.pdc   = 1'b1;
          exec_inval.desc  = 1'b1;
        end
        default: begin
          exec_inval_valid = 1'b0;
        end
      endcase
    end
  end

  // STATE WRITES AT EXEC
  logic exec;

  assign exec = (state_q == EXEC);

  always_comb begin
    ctrl_wdata = ctrl;
    case (sb_op_q)
      SB_WRITE_CR0: begin
        ctrl_wdata.pe = sb_data_q[0];
        ctrl_wdata.wp = sb_data_q[16];
        ctrl_wdata.pg = sb_data_q[31];
      end
      SB_WRITE_CR3: begin
        ctrl_wdata.dir_base = sb_data_q[31:12];
      end
      default: begin
        ctrl_wdata.pse = sb_data_q[4];
        ctrl_wdata.pge = sb_data_q[7];
      end
    endcase
  end

  assign ctrl_we          = exec && !from_ahb_q &&
                            ((sb_op_q == SB_WRITE_CR0) || (sb_op_q == SB_WRITE_CR3) || (sb_op_q == SB_WRITE_CR4));
  assign gdtr_we          = exec && !from_ahb_q && (sb_op_q == SB_WRITE_GDTR);
  assign gdtr_base_wdata  = sb_data_q;
  assign gdtr_limit_wdata = sb_sel_q;

  assign load_start = exec && !from_ahb_q && sb_load;
  assign load_op    = sb_op_q;
  assign load_sreg  = sb_sreg_q;
  assign load_sel   = sb_sel_q;
  assign load_cpl   = sb_data_q[1:0];

  assign parity_clear  = exec && from_ahb_q && (ahb_cmd_reg == REG_PCLEAR);
  assign inject_set    = (exec && from_ahb_q && (ahb_cmd_reg == REG_PINJECT)) ? ahb_cmd_bits : 3'd0;
  assign inspect_start = exec && from_ahb_q && (ahb_cmd_reg == REG_INSPECT);
  assign inspect_index = ahb_cmd_index;

  // INVALIDATION REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_valid <= 1'b0;
    end else if (exec && exec_inval_valid) begin
      inval_valid <= 1'b1;
    end else if (inval_done) begin
      inval_valid <= 1'b0;
    end
  end

  // The event is stored without its valid bit, which comes from inval_valid.
  logic [$bits(mmu_inval_t)-2:0] inval_fields_q;

  always_ff @(posedge clk) begin
    if (exec) begin
      inval_fields_q <= exec_inval[$bits(mmu_inval_t)-2:0];
    end
  end

  assign inval_cmd = mmu_inval_t'({inval_valid, inval_fields_q});

  // COMPLETION
  logic finish_fault;
  logic reserved_op;

  assign reserved_op = (sb_op_q > SB_HINT_FAR);

  always_comb begin
    finish = 1'b0;
    case (state_q)
      EXEC:         finish = !exec_inval_valid && !load_start && !inspect_start;
      WAIT_LOAD:    finish = load_done;
      WAIT_INVAL:   finish = inval_done;
      WAIT_INSPECT: finish = inspect_done;
      default:      finish = 1'b0;
    endcase
  end

  assign finish_fault = (state_q == WAIT_LOAD) ? load_fault : (exec && reserved_op);

  // SIDEBAND RESPONSE
  // Every code is below 8, so bit 3 of sb_rsp_code is tied low.
  logic [2:0] code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_rsp_valid <= 1'b0;
      sb_rsp_fault <= 1'b0;
      code_q       <= '0;
    end else begin
      sb_rsp_valid <= finish && !from_ahb_q;
      sb_rsp_fault <= finish && !from_ahb_q && finish_fault;
      if (finish && !from_ahb_q && (state_q == WAIT_LOAD)) begin
        code_q <= load_code[2:0];
      end else if (finish && !from_ahb_q && reserved_op) begin
        code_q <= SEGF_GP[2:0];
      end else begin
        code_q <= SEGF_NONE[2:0];
      end
    end
  end

  assign sb_rsp_code = {1'b0, code_q};

  // CONTROL
  // Written when its command executes, so the new value holds from the next cycle. Only the core reset
  // clears it.
  logic [1:0] control_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (exec && from_ahb_q && (ahb_cmd_reg == REG_CONTROL)) begin
      control_q <= ahb_cmd_bits[1:0];
    end
  end

  assign stager_prefetch_off = control_q[0];
  assign desc_prefetch_off   = control_q[1];

  // AHB RESPONSE
  // The read of CONTROL adds its bits to a word that is 0 for its code.
  assign ahb_cmd_done    = finish && from_ahb_q;
  assign ahb_rsp_rdata   = ((state_q == WAIT_INSPECT) ? inspect_tag :
                            (ahb_cmd_reg == REG_PCOUNT) ? {8'd0, parity_count} : 32'd0) |
                           {30'd0, control_q & {2{ahb_cmd_reg == REG_CONTROL_READ}}};
  assign ahb_rsp_inspect = inspect_data;

  // SEQUENCE
  // hold_accept must have been high for a full cycle before lanes_busy can be trusted,
  // because a request accepted at the edge that raised it shows up as busy one cycle later.
  logic hold_old_q;
  logic drained;
  logic prefer_ahb_q;
  logic grant_sb;
  logic grant_ahb;

  assign drained   = hold_accept && hold_old_q && !lanes_busy;
  assign grant_sb  = sb_valid_q && (!ahb_cmd_valid || !prefer_ahb_q);
  assign grant_ahb = ahb_cmd_valid && !grant_sb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      ready_q      <= 1'b0;
      hold_accept  <= 1'b0;
      hold_old_q   <= 1'b0;
      from_ahb_q   <= 1'b0;
      prefer_ahb_q <= 1'b0;
    end else begin
      hold_old_q <= hold_accept;
      ready_q    <= 1'b0;
      case (state_q)
        IDLE: begin
          if (grant_sb) begin
            state_q      <= OFFER;
            ready_q      <= 1'b1;
            hold_accept  <= !sb_hint;
            from_ahb_q   <= 1'b0;
            prefer_ahb_q <= 1'b1;
          end else if (grant_ahb) begin
            state_q      <= DRAIN;
            hold_accept  <= 1'b1;
            from_ahb_q   <= 1'b1;
            prefer_ahb_q <= 1'b0;
          end
        end
        OFFER: begin
          state_q <= CHECK;
        end
        CHECK: begin
          if (!sb_valid_q) begin
            state_q     <= IDLE;
            hold_accept <= 1'b0;
          end else if (sb_hint) begin
            state_q     <= EXEC;
            hold_accept <= 1'b0;
          end else begin
            state_q     <= drained ? EXEC : DRAIN;
            hold_accept <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            state_q <= EXEC;
          end
        end
        EXEC: begin
          if (finish) begin
            state_q     <= IDLE;
            hold_accept <= 1'b0;
          end else if (exec_inval_valid) begin
            state_q <= WAIT_INVAL;
          end else if (load_start) begin
            state_q <= WAIT_LOAD;
          end else begin
            state_q <= WAIT_INSPECT;
          end
        end
        default: begin
          if (finish) begin
            state_q     <= IDLE;
            hold_accept <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
