# PINS
# B0's floorplan: the L2 group in the east slots of the north edge.
set reserved_group_east 1
