source flow/platform.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl

set level correlator
set top_layer M6

# floorplan: as tall as the banks, in the notch between the north pair
set target_utilization 0.62
set partition_height 103.14
set core_margin 1.08
set pin_pitch 0.11

# placement
set place_density 0.70

# scan
set scan_chains 12
set chain_limit 300
set scan_leaf_tolerance 5
