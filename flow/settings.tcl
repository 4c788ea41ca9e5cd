# FLOORPLAN
set site asap7sc7p5t
set start_utilisation 0.50
set core_aspect 2.0                         ;# width over height
set core_margin 1.08
set core_rows ""                            ;# a fixed core in rows and sites, else sized on the netlist
set core_sites ""
set signal_layers M2-M7                     ;# M1 is left to cell pins and rails
set clock_layers M4-M7
set top_layer M7

# PINS
# The north edge runs west to east in this order, followed by an empty slot as
# wide as the L2 group, where the next revision puts the L2 port.
set north_layer M5
set north_groups {
  l2_*
  req_fetch_* rsp_fetch_*
  req_load0_* rsp_load0_*
  req_load1_* rsp_load1_*
  req_store_* rsp_store_*
  sb_*
}
set reserved_group l2_*
set reserved_group_east 0                   ;# B0's floorplan puts the group in the reserved slots
set west_layer M4
set west_groups {ahb_* clk fab_clk rst_n fab_rst_n scan_*}    ;# north to south
set pin_edge_margin 2.0
set pin_length 0.192

# MACROS
# A way shows 139 signal pins on its 42 um side, so a channel takes 278 wires
# north. At about 37 free vertical tracks a micron on M3, M5 and M7 that needs
# 7.5 um; the rest leaves room for hold buffers at the macro inputs.
set way_master fakeram_256x64
set way_pattern *way*
set desc_data_master fakeram_256x64
set desc_tag_master fakeram7_256x32
set pdc_master fakeram7_64x28
set way_channel 12.0
set desc_channel 10.0
set pdc_channel 8.0
set macro_group_gap 10.0
set macro_halo 1.08
set mouth_depth 5.4                         ;# soft blockage above each channel

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Straps are given as {width spacing pitch offset} per layer, in um. The grid is
# sized for 2% static drop (14 mV at 0.7 V) and fed from the M7 straps. At an
# assumed 50 mW of logic over 21,000 um2 (3.4 uA/um2) the drop along M6 between
# M7 straps is J p6 (0.38 ohm/sq / 0.288 um) p7^2 / 8 = 0.35 mV, M5 and the
# rails add 0.35 mV and the via stacks about 1.4 mV. A macro draws its current
# through the straps over it, so M7 runs at 10.8 um and the macros get their own
# M5 and M6 at 2.7 um: a 256x64 at 2.3 mA then stays within about 3 mV, and a
# 64x28, which only one core M6 pair would cross, gets two of its own.
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.128 10.8 2.700}
set macro_strap_m5 {0.12 0.072 2.7 1.000}     ;# clear of the pin ends at the macro edges
set macro_strap_m6 {0.288 0.096 2.7 0.600}
set via_m6_m7_cut_pitch {0.34 0.08}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_chain_count 20
set scan_chain_max 500
set asynchronous_inputs {rst_n fab_rst_n}

# PLACEMENT
# The L2 port's cells are held in a box at the north edge midway between the L2
# pins of A0 and the reserved slot, so that both ends reach them.
set l2_cells u_l2_port.*
set l2_box_height 10.8
set l2_box_density 0.5
# The kit's own dont-use list, scan flops and clock gates aside, and the flop
# that has no scan twin. SLVT stays free; its share is checked after placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.62
set place_seed 1

# B0 TRIAL
set b0_setup_margin 50.0                    ;# ps the buffers aim for on the moved L2 paths

# CORNERS
# Repairs after the tree time setup at the slow corner and hold at the fast
# one. The SRAMs have one view, which serves both.
set fast_corner FF
set slow_corner SS

# CLOCK TREE
# Tree wires are estimated on M5, where they will run; the platform's clock
# value is that of M2.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
# The skew bound also limits what the builder spends on purpose, since every
# ps between two branches returns as hold buffers at the fast corner.
set clock_max_skew 20                       ;# ps, against 80 at the port registers
set clock_sink_slew 70                      ;# ps at the slow corner, for 60 at typical
set macro_clock_pin clk
# An SRAM's clock buffer hangs from the net this many levels above the nearest
# leaf of the registers. Three levels clocked the SRAMs ahead of their input
# registers and saved hold buffers, but made them the earliest pins of the tree
# and took the skew to 98 ps, so they stay one level up.
set sram_clock_levels_up 1
set small_clock_sinks 10                    ;# a clock with no more sinks gets one buffer

# REPAIR AFTER THE TREE
# The SRAM inputs ask about 50 ps of hold in their Liberty. The hold repair
# already keeps back what switching neighbours may take, so it gets no margin
# of its own, and it may use the kit's delay cells, which give a hold path
# more delay for their area than a buffer.
set setup_margin 10                         ;# ps
set hold_margin 0                           ;# ps
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set scan_enable_slew_margin 10              ;# percent of the 320 ps limit

# ROUTING
# Detailed routing starts only from a global route without overflow and with
# setup slack above this mark.
set route_start_slack -10                   ;# ps
set route_iterations 64

# FINISHING
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set gds_allow_empty {fakeram.*}             ;# the kit has no layout of its SRAMs

# SPEED GRADE
# A speed grade's own settings (GRADE_SETTINGS) follow these and replace some of them.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
