source flow/platform.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl

set level mus_top
set top_layer M7

# floorplan: the planned die, partitions in the corners and the north notch
set die_width 254.016
set die_height 238.14
# core margins on a common multiple of the site, the row and the M5 pitch in x
set core_margin_x 2.16
set core_margin_y 1.08
set partition_halo 1.08
set pin_pitch 0.2

# placement
set place_density 0.60
