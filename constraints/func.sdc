# CLOCKS
# A speed grade sets CLK_PERIOD_PS. Every core-clock budget and bound below is written for 1,176 ps and keeps its share
# of the period, rounded up to the ps.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1176}]
proc core_share {ps} { expr {int(ceil($ps * $::clk_period / 1176.0))} }
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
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
# Neighbouring units drive our inputs from registers through a mid-size buffer at their edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The clock pins hang from the last buffers of the core's tree, which are strong ones.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk fab_clk}]
# Each output meets an abutting unit: about 15 um of M4 or M5 at 0.18 fF/um and one gate input.
set_load 4 [all_outputs]

# CASE ANALYSIS
# Functional mode never shifts, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronisers in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Request ports
set request_in [get_ports -filter "direction == input" req_*]
set request_out [get_ports -filter "direction == output" req_*]
set_input_delay {*}$core -max [core_share 470] $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max [core_share 470] $request_out
set_output_delay {*}$core -min 0 $request_out

# Response ports
set response_out [get_ports rsp_*]
set_output_delay {*}$core -max [core_share 470] $response_out
set_output_delay {*}$core -min 0 $response_out

# L2 port
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max [core_share 530] $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max [core_share 530] $l2_out
set_output_delay {*}$core -min 0 $l2_out

# Sideband
set sideband_in [get_ports -filter "direction == input" sb_*]
set sideband_out [get_ports -filter "direction == output" sb_*]
set_input_delay {*}$core -max [core_share 420] $sideband_in
set_input_delay {*}$core -min 0 $sideband_in
set_output_delay {*}$core -max [core_share 420] $sideband_out
set_output_delay {*}$core -min 0 $sideband_out

# AHB-Lite slave
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1600 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1600 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# Each chain stays in one clock domain, so each scan port is timed on the clock of the flop at its end of the chain. In
# functional mode a scan input may carry another block's chain, so both ways keep the budget of the request ports. A port
# that meets no flop yet gets none.
set fabric_flops [lmap flop [all_registers -clock fab_clk -cells] {get_full_name $flop}]
foreach port [get_ports scan_in*] {
  set flops [get_fanout -from $port -endpoints_only -only_cells -flat]
  if {![llength $flops]} continue
  set launch [expr {[get_full_name [lindex $flops 0]] in $fabric_flops ? $fabric : $core}]
  set_input_delay {*}$launch -max [core_share 470] $port
  set_input_delay {*}$launch -min 0 $port
}
foreach port [get_ports scan_out*] {
  set flops [get_fanin -to $port -startpoints_only -only_cells -flat]
  if {![llength $flops]} continue
  set capture [expr {[get_full_name [lindex $flops 0]] in $fabric_flops ? $fabric : $core}]
  set_output_delay {*}$capture -max [core_share 470] $port
  set_output_delay {*}$capture -min 0 $port
}

# CLOCK CROSSINGS
# clk and fab_clk are unrelated. Every path between them ends on a synchroniser's first stage or on handshake data that a
# synchronised request qualifies two destination edges later, so one core period bounds each: the data then settles before
# the request that guards it can arrive.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Hold between unrelated clocks means nothing, and the bounds above stay in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# RESETS
# Both reset pins are asynchronous and reach the asynchronous set and clear of their synchronisers. Half a core period bounds
# that net, so an assertion takes hold within the cycle in which it arrives.
set_max_delay [core_share 588] -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}] -to [all_registers -async_pins]
# rst_n also forces each ready output low through an AND gate, and gets the 706 ps that a registered ready has before the
# 470 ps outside, so an assertion at an edge is seen outside no later than a ready launched at that edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_*_ready sb_cmd_ready l2_rsp_ready}]
# Removal and hold mean nothing for an asynchronous pin, and the bounds above stay in force.
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
