// Core side of the AHB command crossing: synchronised request, acknowledge flop, held response.
module mmu_ahb_core_side (
  input  logic         clk,
  input  logic         rst_n,            // synchronised core reset
  input  logic         fabric_rst_n,     // core reset as the fabric side takes it, on fab_clk
  input  logic         scan_en,

  // CROSSING
  input  logic         cross_req,
  input  logic [3:0]   cross_reg,        // held by the fabric side while the request is high
  input  logic [19:0]  cross_vpn,
  input  logic [2:0]   cross_bits,
  input  logic [11:0]  cross_index,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic [24:0]  cross_inspect,

  // COMMAND UNIT
  output logic         cmd_valid,        // held until cmd_done
  output logic [3:0]   cmd_reg,
  output logic [19:0]  cmd_vpn,
  output logic [2:0]   cmd_bits,
  output logic [11:0]  cmd_index,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata,
  input  logic [24:0]  cmd_inspect
);

  logic req_sync;
  logic fabric_reset_sync;

  mmu_sync2 u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  mmu_sync2 u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_reset_sync)
  );

  // HANDSHAKE
  // The fabric side takes a core reset at one of its own edges, which can come after this side's
  // release, and a request it raises up to that edge is then ended with ERROR. So after a core reset
  // nothing is taken until the fabric side has been seen in its reset and out of it, and the
  // request has then been seen low.
  logic fabric_seen_q;
  logic armed_q;
  logic take;

  assign take = req_sync && armed_q && !cross_ack && !cmd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_seen_q <= 1'b0;
      armed_q       <= 1'b0;
      cmd_valid     <= 1'b0;
      cross_ack     <= 1'b0;
    end else begin
      if (!fabric_reset_sync) begin
        fabric_seen_q <= 1'b1;
      end

      if (fabric_seen_q && fabric_reset_sync && !req_sync) begin
        armed_q <= 1'b1;
      end

      if (take) begin
        cmd_valid <= 1'b1;
      end else if (cmd_done) begin
        cmd_valid <= 1'b0;
      end

      if (cmd_done) begin
        cross_ack <= 1'b1;
      end else if (!req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // COMMAND CAPTURE
  // The held command is stable while the request is high, and it is copied at the edge that
  // takes it, so no fabric-domain flop feeds core logic other than through this enable.
  logic take_clk;

  mmu_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    cmd_reg   <= cross_reg;
    cmd_vpn   <= cross_vpn;
    cmd_bits  <= cross_bits;
    cmd_index <= cross_index;
  end

  // HELD RESPONSE, no reset
  logic hold_clk;

  mmu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (cmd_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Bits 29:24 are zero in both core-domain read registers (PARITY_COUNT, INSPECT_TAG).
  logic [25:0] rdata_q;

  always_ff @(posedge hold_clk) begin
    rdata_q       <= {cmd_rdata[31:30], cmd_rdata[23:0]};
    cross_inspect <= cmd_inspect;
  end

  assign cross_rdata = {rdata_q[25:24], 6'd0, rdata_q[23:0]};

endmodule
