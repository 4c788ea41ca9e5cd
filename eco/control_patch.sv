// CONTROL (release 1.4) as a patch on the released netlists.
//
// The RTL change of release 1.4, written as the new next state of each register that it touches, from the old next
// state (the net on the register's D pin) and the registers and ports that the change reads. eco/control_eco.tcl
// connects each port to the net of that name in the layout and maps every gate onto a spare cell. The final netlist
// is proved equal to the new RTL, so this file is checked by those proofs, not by itself.
module control_patch (
  // AHB address phase, after the port buffers (fab_clk)
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic        ahb_htrans_1,
  input  logic        ahb_hwrite,
  input  logic [11:0] ahb_haddr,
  input  logic [2:0]  ahb_hsize,
  input  logic        scan_mode,
  input  logic        fab_core_pin_n,       // rst_n at u_core_reset_fabric
  input  logic        fab_core_second_n,    // QN of u_core_reset_fabric.u_second
  // old next states, AHB slave
  input  logic        cap_core_d_old,
  input  logic        hresp_d_old,
  input  logic        error_first_d_old,
  input  logic        cap_reg_3_d_old,
  output logic        cap_core_d,
  output logic        hresp_d,
  output logic        error_first_d,
  output logic        cap_reg_3_d,

  // core domain (clk)
  input  logic        core_pin_n,           // rst_n at u_core_reset
  input  logic        core_second_n,        // QN of u_core_reset.u_second
  input  logic [2:0]  cmd_state_n,          // QN of u_cmd_unit.state_q
  input  logic        cmd_from_ahb_n,       // QN of u_cmd_unit.from_ahb_q
  input  logic [3:0]  cmd_reg_n,            // QN of u_ahb_core_side.cmd_reg
  input  logic [1:0]  cmd_bits_n,           // QN of u_ahb_core_side.cmd_bits
  input  logic [1:0]  control_n,            // QN of the CONTROL register's two spare flops
  output logic [1:0]  control_d,
  input  logic [1:0]  rdata_d_old,          // u_ahb_core_side.rdata_q[1:0]
  output logic [1:0]  rdata_d,
  input  logic        hint_valid_d_old,     // u_miss_unit.hint_valid
  output logic        hint_valid_d,
  input  logic        lookup_d,             // D of u_desc_loader.lookup_q: reset released, in PREP, a read to come
  input  logic [3:0]  load_op_n,            // QN of u_desc_loader.op_q
  input  logic        load_state_0_d_old,
  input  logic        load_state_2_d_old,
  output logic        load_state_0_d,
  output logic        load_state_2_d
);

  // The scan flops have only QN.
  logic [2:0] cmd_state;
  logic       cmd_from_ahb;
  logic [3:0] cmd_reg;
  logic [1:0] cmd_bits;
  logic [1:0] control;
  logic [3:0] load_op;

  assign cmd_state    = ~cmd_state_n;
  assign cmd_from_ahb = ~cmd_from_ahb_n;
  assign cmd_reg      = ~cmd_reg_n;
  assign cmd_bits     = ~cmd_bits_n;
  assign control      = ~control_n;
  assign load_op      = ~load_op_n;

  // SYNCHRONISED CORE RESET, as mmu_reset_sync gives it in each clock
  logic fab_core_rst_n;
  logic core_rst_n;

  assign fab_core_rst_n = scan_mode ? fab_core_pin_n : fab_core_second_n;
  assign core_rst_n     = scan_mode ? core_pin_n : core_second_n;

  // AHB SLAVE
  // A transfer to 0x01C is now a core-domain access, read or written, rather than an unmapped offset.
  logic control_phase;
  logic control_ok;

  assign control_phase = ahb_hsel && ahb_hready && ahb_htrans_1 && (ahb_haddr[11:2] == 10'd7);
  assign control_ok    = control_phase && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && fab_core_rst_n;

  assign cap_core_d    = cap_core_d_old || control_ok;
  assign hresp_d       = hresp_d_old && !control_ok;
  assign error_first_d = error_first_d_old && !control_ok;
  assign cap_reg_3_d   = cap_reg_3_d_old || (control_phase && !ahb_hwrite);

  // CONTROL REGISTER
  // Written when the command unit executes (state EXEC) an AHB command for offset 7; cleared by the core reset.
  logic control_write;

  assign control_write = (cmd_state == 3'd4) && cmd_from_ahb && (cmd_reg == 4'd7);
  assign control_d     = core_rst_n ? (control_write ? cmd_bits : control) : 2'b00;

  // READBACK, crossing code 15
  assign rdata_d = rdata_d_old | (control & {2{cmd_reg == 4'd15}});

  // STAGER PREFETCH OFF
  assign hint_valid_d = hint_valid_d_old && !control[0];

  // DESCRIPTOR PREFETCH OFF
  // A hint leaves PREP for COMMIT (7) in place of READ0 (2): bits 0 and 2 are set. Where PREP makes no read, the next
  // state is COMMIT already, so the loader's own lookup flag, whose D is the reset released in PREP with a read to
  // come, stands for the state and the reset.
  logic hint_skip;

  assign hint_skip      = lookup_d && (load_op[3:1] != 3'd0) && control[1];
  assign load_state_0_d = load_state_0_d_old || hint_skip;
  assign load_state_2_d = load_state_2_d_old || hint_skip;

endmodule
