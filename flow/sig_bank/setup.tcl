source flow/platform.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl

set level sig_bank
set top_layer M6

# floorplan
set target_utilization 0.56
set partition_height 103.14
set core_margin 1.08
set macro_halo 2.0
set macro_channel 10.0
set pin_pitch 0.11

# placement
set place_density 0.60

# scan
set scan_chains 10
set chain_limit 300
set scan_leaf_tolerance 5
