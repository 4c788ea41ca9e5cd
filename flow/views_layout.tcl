source [file join [file dirname [info script]] setup.tcl]

set views_dir [env_or VIEWS $build_dir/views]
file mkdir $views_dir
load_stage finish

# ABSTRACT
# Every layer that the block uses, M1 to M7, is blocked over the whole die and
# holds the pins, so the top routes over the block on M8 and M9 alone.
write_abstract_lef -bloat_occupied_layers $views_dir/minuet_mmu.lef

# NETLISTS
# The layout netlist has every instance with its supply pins. The simulation
# netlist leaves out the cells that have no Liberty view (taps, fillers and
# decaps), since they carry no function.
write_verilog -include_pwr_gnd $views_dir/minuet_mmu.v

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "views: [llength $physical_only] cells without a Liberty view are left out of the simulation netlist"
write_verilog -remove_cells $physical_only $views_dir/minuet_mmu_sim.v
