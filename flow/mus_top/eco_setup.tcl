source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# Setup on the routed top at the slow corner alone, on the extracted
# parasitics of the hold change. The ingress read pointer fans out to every
# bank's write path through chains of placement buffers, and after routing
# five of its endpoints came out up to 13 ps short (top-run3). Buffers are
# not removed, so that the hold buffers stay.
set corner slow
open_backend_stage $level eco 0 [list $corner]
read_partition_views $corner
set clock_tree_built 1
set_level_layers $top_layer
read_spef -corner $corner build/$level/eco.spef

set before [instance_masters]
global_route -start_incremental
set SIGNOFF_MODE func
read_sdc flow/$level/$level.sdc
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
  -max_buffer_percent 1 -verbose
puts [format "mus_top eco_setup: worst setup slack %.1f ps" [worst_slack -max]]

close_routed_change $level $top_layer eco_setup $before {}
