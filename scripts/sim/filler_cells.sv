// Filler cells: metal and well continuity only, nothing to simulate.
module FILLER_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
