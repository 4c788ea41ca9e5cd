// Invalidation controller: commands and page-fault invalidations, one broadcast a cycle.
module mmu_inval_ctrl
  import mmu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // COMMANDS FROM THE COMMAND UNIT, lanes already drained
  input  logic                    cmd_valid,      // held until cmd_done
  input  mmu_inval_t              cmd,
  output logic                    cmd_done,       // one cycle, after the broadcast and a quiet walker

  // PAGE-FAULT INVALIDATIONS
  input  logic [LANES-1:0]        lane_fault_valid,
  input  logic [LANES-1:0][19:0]  lane_fault_vpn,
  input  logic                    miss_fault_valid,
  input  logic [19:0]             miss_fault_vpn,

  // WALKER STATE
  input  logic                    walker_quiet,

  // BROADCAST
  output mmu_inval_t              inval,          // from a flop, one event a cycle
  output logic                    inval_pending   // a command is in progress: start no lookup
);

  localparam int SOURCES = LANES + 1;

  logic [SOURCES-1:0]        event_valid;
  logic [SOURCES-1:0][19:0]  event_vpn;
  logic                      several;
  logic [19:0]               event_pick;
  logic                      take_cmd;
  logic                      cmd_broadcast;
  logic                      cmd_sent;
  mmu_inval_t                next_inval;

  // FAULT EVENTS
  // A request accepted after a fault response looks up the micro-TLB three cycles
  // later, so every fault is broadcast in the next cycle and none waits in a queue.
  // Faults of several sources in one cycle become a single flush of everything,
  // which is always allowed and covers each of their pages.
  assign event_valid = {miss_fault_valid, lane_fault_valid};
  assign event_vpn   = {miss_fault_vpn, lane_fault_vpn};

  always_comb begin
    several    = 1'b0;
    event_pick = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int t = s + 1; t < SOURCES; t++) begin
        several = several | (event_valid[s] & event_valid[t]);
      end
      event_pick = event_pick | (event_vpn[s] & {20{event_valid[s]}});
    end
  end

  // BROADCAST
  // A command goes out in a cycle without a fault event. It was given by a
  // drained command unit, so it waits at most for the last faults of its lanes.
  assign take_cmd = cmd_valid & ~cmd_broadcast & ~cmd_sent & ~(|event_valid);

  always_comb begin
    next_inval = '0;
    if (several) begin
      next_inval.valid = 1'b1;
      next_inval.all   = 1'b1;
      next_inval.pdc   = 1'b1;
    end else if (|event_valid) begin
      next_inval.valid = 1'b1;
      next_inval.page  = 1'b1;
      next_inval.vpn   = event_pick;
      next_inval.pdc   = 1'b1;
    end else if (take_cmd) begin
      next_inval       = cmd;
      next_inval.valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval         <= '0;
      cmd_broadcast <= 1'b0;
    end else begin
      inval         <= next_inval;
      cmd_broadcast <= take_cmd;
    end
  end

  // COMMAND COMPLETION
  // The command counts as sent at the end of its broadcast cycle, so cmd_done
  // sees the walker after it has seen the broadcast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_sent <= 1'b0;
    end else if (cmd_done) begin
      cmd_sent <= 1'b0;
    end else if (cmd_broadcast) begin
      cmd_sent <= 1'b1;
    end
  end

  assign cmd_done = cmd_sent & walker_quiet;

  // PENDING
  // Only a command can wait. It holds off new lookups until it is done, so that
  // no background walk starts between its broadcast and the quiet walker.
  assign inval_pending = cmd_valid;

endmodule
