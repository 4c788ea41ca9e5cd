`timescale 1ns/1ps
module scan_cells_tb;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  logic resetn;
  logic setn;
  logic ena;
  logic test_enable;
  logic qn_rvt;
  logic qn_lvt;
  logic qn_slvt;
  logic qn_reset;
  logic gclk;
  int   errors = 0;
  int   gated_edges;

  // CELLS UNDER TEST
  SDFHx1_ASAP7_75t_R u_scan_rvt (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn_rvt));
  SDFHx2_ASAP7_75t_L u_scan_lvt (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn_lvt));
  SDFHx3_ASAP7_75t_SL u_scan_slvt (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn_slvt));
  DFFASRHQNx1_ASAP7_75t_R u_reset (.CLK(clk), .D(d), .RESETN(resetn), .SETN(setn), .QN(qn_reset));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(ena), .SE(test_enable), .GCLK(gclk));

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic pulse();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  task automatic expect_bit(string what, logic got, logic want);
    if (got !== want) begin
      $error("%s is %b, expected %b", what, got, want);
      errors++;
    end
  endtask

  initial begin
    resetn = 1'b1;
    setn = 1'b1;
    ena = 1'b0;
    test_enable = 1'b0;

    // SCAN FLOPS: QN is the inverse of SI when SE is high, of D otherwise
    for (int code = 0; code < 8; code++) begin
      {se, si, d} = code[2:0];
      pulse();
      expect_bit($sformatf("SDFH RVT QN for SE %b SI %b D %b", se, si, d), qn_rvt, !(se ? si : d));
      expect_bit($sformatf("SDFH LVT QN for SE %b SI %b D %b", se, si, d), qn_lvt, !(se ? si : d));
      expect_bit($sformatf("SDFH SLVT QN for SE %b SI %b D %b", se, si, d), qn_slvt, !(se ? si : d));
    end

    // RESET FLOP: RESETN low gives QN high, SETN low gives QN low, both without a clock
    d = 1'b1;
    pulse();
    expect_bit("DFFASRHQN QN after D 1", qn_reset, 1'b0);
    #2 resetn = 1'b0;
    #1 expect_bit("DFFASRHQN QN with RESETN low", qn_reset, 1'b1);
    pulse();
    expect_bit("DFFASRHQN QN with RESETN low and a clock", qn_reset, 1'b1);
    resetn = 1'b1;
    d = 1'b0;
    pulse();
    expect_bit("DFFASRHQN QN after D 0", qn_reset, 1'b1);
    #2 setn = 1'b0;
    #1 expect_bit("DFFASRHQN QN with SETN low", qn_reset, 1'b0);
    setn = 1'b1;

    // CLOCK GATE: edges pass only when ENA or SE was high while CLK was low
    gated_edges = 0;
    repeat (3) pulse();
    expect_bit("ICG passes no edge when disabled", gated_edges == 0, 1'b1);
    ena = 1'b1;
    repeat (3) pulse();
    expect_bit("ICG passes every edge with ENA", gated_edges == 3, 1'b1);
    ena = 1'b0;
    test_enable = 1'b1;
    repeat (3) pulse();
    expect_bit("ICG passes every edge with SE", gated_edges == 6, 1'b1);
    test_enable = 1'b0;
    #5 clk = 1'b1;
    #1 ena = 1'b1;
    #1 expect_bit("ICG holds its latch while CLK is high", gclk, 1'b0);
    #3 clk = 1'b0;

    if (errors == 0) begin
      $display("scan cells: PASS, SDFH, DFFASRHQN and ICG models agree with their truth tables");
    end else begin
      $display("scan cells: FAIL, %0d checks wrong", errors);
    end
    $finish;
  end

endmodule
