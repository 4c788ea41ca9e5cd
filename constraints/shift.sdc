# CLOCKS
# The tester drives both clock pins at 10 ns while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and checks are derated twice as far.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# DRIVERS AND LOADS
# Neighbouring units and the core's scan routing drive our inputs through a mid-size buffer at their edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The clock pins hang from the last buffers of the core's tree, which are strong ones.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk fab_clk}]
# Each output meets an abutting unit: about 15 um of M4 or M5 at 0.18 fF/um and one gate input.
set_load 4 [all_outputs]

# CASE ANALYSIS
# Shift mode: every scan flop takes SI, and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes each reset pin straight past its synchroniser.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while the chains shift, and no flop in a chain reads them then.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Request ports
set request_in [get_ports -filter "direction == input" req_*]
set request_out [get_ports -filter "direction == output" req_*]
set_input_delay {*}$core -max 470 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 470 $request_out
set_output_delay {*}$core -min 0 $request_out

# Response ports
set response_out [get_ports rsp_*]
set_output_delay {*}$core -max 470 $response_out
set_output_delay {*}$core -min 0 $response_out

# L2 port
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 530 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 530 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# Sideband
set sideband_in [get_ports -filter "direction == input" sb_*]
set sideband_out [get_ports -filter "direction == output" sb_*]
set_input_delay {*}$core -max 420 $sideband_in
set_input_delay {*}$core -min 0 $sideband_in
set_output_delay {*}$core -max 420 $sideband_out
set_output_delay {*}$core -min 0 $sideband_out

# AHB-Lite slave
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1600 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1600 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# Each chain stays in one clock domain, so each scan port is timed on the clock of the flop at its end of the chain. The
# tester and the core's scan routing take a quarter of the shift period each way. A port that meets no flop yet gets none.
set fabric_flops [lmap flop [all_registers -clock fab_clk -cells] {get_full_name $flop}]
foreach port [get_ports scan_in*] {
  set flops [get_fanout -from $port -endpoints_only -only_cells -flat]
  if {![llength $flops]} continue
  set launch [expr {[get_full_name [lindex $flops 0]] in $fabric_flops ? $fabric : $core}]
  set_input_delay {*}$launch -max 2500 $port
  set_input_delay {*}$launch -min 0 $port
}
foreach port [get_ports scan_out*] {
  set flops [get_fanin -to $port -startpoints_only -only_cells -flat]
  if {![llength $flops]} continue
  set capture [expr {[get_full_name [lindex $flops 0]] in $fabric_flops ? $fabric : $core}]
  set_output_delay {*}$capture -max 2500 $port
  set_output_delay {*}$capture -min 0 $port
}

# CLOCK CROSSINGS
# clk and fab_clk are unrelated in function, and no chain crosses between them. Every path between them ends on a
# synchroniser's first stage or on held handshake data, bounded at one core period as in functional mode.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1176}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Hold between unrelated clocks means nothing, and the bounds above stay in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
