# PINS
# B0's floorplan: the L2 group in the east slots of the north edge.
set reserved_group_east 1

# FLOORPLAN
# The outline of the 850 MHz revisions (207.09 x 104.76 um). Sized on its own netlist the grade came out one site
# wider.
set core_rows 380
set core_sites 3795
