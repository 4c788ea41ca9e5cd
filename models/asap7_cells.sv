// Simulation models of the kit cells that the RTL instantiates.

// Clock gate: enable latched while the clock is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Rising-edge flop with inverted output.
module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// Rising-edge flop with inverted output and active-low asynchronous reset and set.
// RESETN low forces QN high, SETN low forces QN low.
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
