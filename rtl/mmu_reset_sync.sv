// Reset synchroniser: release after two edges, bypassed in scan mode.
module mmu_reset_sync #(
  parameter bit ASYNC_SET = 1'b1    // 0: asserted at the first edge after the pin
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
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
  // Without the set it falls one edge after the pin instead, for logic that reads the reset as
  // data and flops that it does not clear: these then take the assertion at an edge, all alike.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (ASYNC_SET ? rst_pin_n : 1'b1),
    .QN     (second_n)
  );

  assign rst_sync_n = scan_mode ? rst_pin_n : second_n;

endmodule
