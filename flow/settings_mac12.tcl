# FLOORPLAN
# The outline of the 12-lane derivative is sized like that of the 8-lane
# unit, from its first synthesis (50,015 cells, 8,880.4 um2 of standard cells
# at scan size) at the same starting utilization and aspect
# (scripts/outline.py). It is derived again once its RTL is frozen.
set die_width 164.376                 ;# um, long side south
set die_height 131.490
