// Reset synchroniser: asynchronous assertion, release after two edges, bypassed in scan mode.
module mmu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n,    // asserted with the pin
  output logic rst_edge_n     // asserted at the first edge after the pin, released with rst_sync_n
);

  logic first_n;
  logic second_n;

  // The first stage is cleared, so its QN is high in reset and falls one edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // The second stage is set, so its QN is low in reset and rises one edge after the first falls.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_pin_n),
    .QN     (second_n)
  );

  assign rst_sync_n = scan_mode ? rst_pin_n : second_n;

  // COPY OF THE SECOND STAGE
  // Logic that reads the reset as data, and flops that it does not clear, take this copy. It has no
  // asynchronous set, so it falls at the first edge after the pin and a flop reading it cannot split
  // from its neighbours at that edge. It rises with the second stage.
  logic copy_n;

  always_ff @(posedge clk) begin
    copy_n <= ~first_n;
  end

  assign rst_edge_n = scan_mode ? rst_pin_n : copy_n;

endmodule
