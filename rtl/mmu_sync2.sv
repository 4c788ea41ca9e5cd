// Two-flop synchroniser.
module mmu_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;   // only the second flop loads it

  // Each stage inverts, so two stages give q = d.
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
