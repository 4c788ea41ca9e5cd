// Effective address: base, scaled index and displacement through one carry-save row and one adder.
module mmu_lane_ea (
  input  logic [31:0] base,
  input  logic        base_en,
  input  logic [31:0] index,
  input  logic        index_en,
  input  logic [1:0]  scale,
  input  logic [31:0] disp,
  output logic [31:0] ea
);

  logic [31:0] base_term;
  logic [31:0] index_scaled;
  logic [31:0] index_term;
  logic [31:0] sum;
  logic [30:0] carry;

  // OPERANDS
  always_comb begin
    case (scale)
      2'd0:    index_scaled = index;
      2'd1:    index_scaled = {index[30:0], 1'b0};
      2'd2:    index_scaled = {index[29:0], 2'b00};
      default: index_scaled = {index[28:0], 3'b000};
    endcase
  end

  assign base_term  = base_en ? base : '0;
  assign index_term = index_en ? index_scaled : '0;

  // CARRY-SAVE ROW
  assign sum   = base_term ^ index_term ^ disp;
  assign carry = (base_term[30:0] & index_term[30:0]) | (base_term[30:0] & disp[30:0]) | (index_term[30:0] & disp[30:0]);

  // ADDER
  assign ea = sum + {carry, 1'b0};

endmodule
