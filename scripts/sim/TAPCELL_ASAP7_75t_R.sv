// Tap cell: well ties only, nothing to simulate.
module TAPCELL_ASAP7_75t_R;
endmodule
