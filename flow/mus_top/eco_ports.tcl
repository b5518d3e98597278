source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# Hold from the top's input ports in shift mode at the fast corner alone, on
# the extracted parasitics of the setup change, against the reference
# register of the hand-off constraints.
#
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), chosen when the constraints are read. The earlier hold
# stages read them before their parasitics, so in shift mode, where the AXI
# registers join clk, their reference stood at 241.7 ps, and the path from
# scan_in[8] to u_select.pair_metric_q[4]_reg/SI read +23.0 ps there, against
# -6.4 ps with the hand-off constraints (reference at 211 ps, run top-run4).
# Here the parasitics come first, as in scripts/write_mode_sdc.tcl, and are
# read again after the constraints, whose port loads they would otherwise
# time wrongly.
set corner fast
read_corner_libraries [list $corner]
read_db build/$level/eco_setup.odb
set_dont_use $dont_use
free_scan_sizes
read_partition_views $corner
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_level_layers $top_layer
set clock_tree_built 1
read_spef -corner $corner build/$level/eco_setup.spef
set SIGNOFF_MODE shift
read_sdc flow/$level/$level.sdc
read_spef -corner $corner build/$level/eco_setup.spef
foreach key [array names ::clock_arrival::chosen] {
  puts "reference register: $key"
}

set before [instance_masters]
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
puts [format "mus_top eco_ports: worst hold slack %.1f ps in shift mode at %s" [worst_slack -min] $corner]

close_routed_change $level $top_layer eco_ports $before {}
