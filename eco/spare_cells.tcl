# SPARE CELLS OF RELEASE 1.4
# Read by eco/spares.tcl, which places them, and eco/control_eco.tcl, which uses them. The plan (Spare cells and
# metal-only changes) gives the reasons for the mix, the flavour, the places and the ties.

# Islands: name, the clock of its flops, the units whose registers give the centre (regular expressions on cell
# names), and how many sets of the mix the island takes.
set spare_islands {
  ahb     {fab_clk {^u_ahb_slave\.} 3}
  command {clk {^u_cmd_unit\.} {^u_ahb_core_side\.} {^u_core_regs\.} 2}
  loader  {clk {^u_desc_loader\.} 1}
  miss    {clk {^u_miss_unit\.(?!u_)} 1}
  walker  {clk {^u_walker\.(?!u_)} 1}
  lane0   {clk {^g_lane\\?\[0\\?\]\.u_lane\.} 1}
  lane1   {clk {^g_lane\\?\[1\\?\]\.u_lane\.} 1}
  lane2   {clk {^g_lane\\?\[2\\?\]\.u_lane\.} 1}
  lane3   {clk {^g_lane\\?\[3\\?\]\.u_lane\.} 1}
}

# One set: kit cell and number. 29 gates and 2 scan flops.
set spare_mix {
  INVx2   4
  NAND2x1 3
  NOR2x1  5
  AND2x2  2
  OR2x2   2
  AND3x1  2
  OR3x1   1
  AND4x1  2
  AO21x1  2
  AO22x1  2
  AOI21x1 1
  OAI21x1 1
  BUFx4   2
  SDFHx1  2
}
set spare_flavour R

# Ties: every input, the flops' scan enable and scan input too, is held low; the flops' clock pins are on the tree.
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_tie_fanout 12

# A leaf of the tree takes spare flops only where its registers keep room for the load and the new wire: setup slack
# of at least spare_leaf_setup ps on the paths that they launch, and hold slack of at least spare_leaf_hold ps on the
# paths that they capture, on the start's extraction (the plan gives the figures behind them).
set spare_leaf_setup 40.0
set spare_leaf_hold 20.0
# and takes at most this many spare flops, so that no leaf is loaded far beyond its neighbours.
set spare_leaf_flops 2
# An island whose nearest qualifying leaf driver is farther than this (um) clocks its spare flops through a buffer of
# its own, tapped from the nearest pin of a register leaf that arrives in time. On the grade 1.4 two flops 75 um from
# their leaf's driver read 60.97 ps of clock slew at TT, over the 60 ps limit. On the grade 1.5 a BUFx2 at the end of
# such a leaf's wire, or a BUFx4f beside its driver with the long wire behind it, clocked them up to 50 ps after the
# latest register (skew of clk 112 to 114 ps at SS); a BUFx4f at a near leaf pin still reached 82.3 ps on the falling
# edge, and a BUFx12f there 77.7 ps.
set spare_clock_wire 60.0
set spare_clock_buffer BUFx12f_ASAP7_75t_L
# A far island's flops stand this far (um) from its nearest leaf driver instead (eco/spares.tcl, FLOPS OF A FAR
# ISLAND), so the buffer below is only taken where that leaf is full. The flops behind such a buffer came 27.8 to
# 37.6 ps after their tap's rising arrival on the 1.6 layouts, more the farther the tap (10.7 to 47.3 um); the delay
# figures are at or above each of those six. The window is set on the rising edge, which the falling one exceeded by
# 2.2 to 2.5 ps.
set spare_clock_flop_wire 55.0
set spare_clock_delay 28.5                  ;# ps at SS from a tap beside the buffer to its flops
set spare_clock_delay_um 0.25               ;# ps more for each um from the tap to the buffer
set spare_clock_skew 77.0                   ;# ps at SS on the rising edge, the 80 ps skew target less 3 ps

# Keep-out round each macro, in um: its halo and the channels between macros.
set spare_macro_clearance 6.0

# A change may use a spare at most this far (um, Manhattan) from the mean place of the pins that its gate connects.
set spare_reach 80.0

# The flop of the mix, which a change that adds a register uses.
set spare_flop SDFHx1

# The buffer of the mix, which drives a long net of a change.
set spare_buffer BUFx4

# The clock port that a net of the tree comes from, through buffers and inverters only; "" behind a clock gate or
# any other cell. The spare flops hang on leaves with such a root, and a change's flops take only those.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}
