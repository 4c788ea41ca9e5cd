# Arrival of the CONTROL patch's inputs, for its synthesis only. The old next states and the loader's lookup flag come
# at the end of their registers' paths; every other input is a register output, a port or a static bit. Synthesis
# then puts the late inputs on the last gate before each register.
create_clock -name patch_clk -period 1000
set_input_delay -clock patch_clk 0 [all_inputs]
set_input_delay -clock patch_clk 940 [get_ports {*_d_old *_d_old[*] lookup_d}]
set_output_delay -clock patch_clk 0 [all_outputs]
