// Fabric side of the AHB command crossing: request flop, held command, synchronised acknowledge.
module mmu_ahb_fabric_side (
  input  logic         clk,              // fab_clk
  input  logic         rst_n,            // fabric reset, asserted at an edge of clk
  input  logic         core_rst_n,       // core reset on fab_clk, asserted at an edge of clk
  input  logic         scan_en,

  // SLAVE
  input  logic         send,             // a core-domain data phase waits for the core
  input  logic [3:0]   send_reg,
  input  logic [19:0]  send_vpn,
  input  logic [2:0]   send_bits,
  input  logic [11:0]  send_index,
  output logic         answered,         // the core has answered the request of this data phase
  output logic         in_progress,

  // CROSSING
  output logic         cross_req,
  output logic [3:0]   cross_reg,
  output logic [19:0]  cross_vpn,
  output logic [2:0]   cross_bits,
  output logic [11:0]  cross_index,
  input  logic         cross_ack
);

  logic ack_sync;

  mmu_sync2 u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // REQUEST
  // The fabric reset leaves the request alone, so a command that was handed over completes
  // in the core and the handshake returns to zero before anything new is held. Only the core
  // reset clears it, and that also clears the acknowledge.
  // The held command is loaded at the end of the data phase's first cycle and the request rises
  // one edge later. A master may drive its reset values from the moment fab_rst_n falls, and the
  // slave's registers see that reset only at the next edge, so a reset in that first cycle has
  // reached them before any request can rise over the word.
  logic owned_q;
  logic loaded_q;
  logic load;
  logic start;

  assign load  = send && !owned_q && !cross_req && !ack_sync && !loaded_q;
  assign start = send && loaded_q && rst_n && core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cross_req <= 1'b0;
    end else if (start) begin
      cross_req <= 1'b1;
    end else if (ack_sync) begin
      cross_req <= 1'b0;
    end
  end

  // A request sent before a fabric reset is no longer owned by any data phase.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      owned_q <= 1'b0;
    end else if (start) begin
      owned_q <= 1'b1;
    end else if (answered) begin
      owned_q <= 1'b0;
    end
  end

  assign answered    = owned_q && cross_req && ack_sync;
  assign in_progress = cross_req;

  // HELD COMMAND, no reset
  logic hold_clk;

  mmu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cross_reg   <= send_reg;
    cross_vpn   <= send_vpn;
    cross_bits  <= send_bits;
    cross_index <= send_index;
  end

endmodule
