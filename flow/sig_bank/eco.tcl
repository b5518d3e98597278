source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# The routed bank with its extracted parasitics (flow/eco_extract.tcl), at
# the slow, typical and fast corners.
read_eco_libraries
read_db build/$level/route.odb
set_dont_use $::dont_use
free_scan_sizes
set clock_tree_built 1
read_sdc flow/$level/$level.sdc
source $::platform_dir/setRC.tcl
free_scan_enable
foreach corner {slow typical fast} {
  read_spef -corner $corner build/$level/route.spef
}

# the reference register chosen again on the extracted clock wires, and the
# parasitics read again for the port loads
read_sdc flow/$level/$level.sdc
free_scan_enable
foreach corner {slow typical fast} {
  read_spef -corner $corner build/$level/route.spef
}
report_stage $level eco_before

set markers build/$level/reports/route.drc
set before [instance_masters]
global_route -start_incremental

# Both SRAM clock pins hang on one leaf of the register tree, whose far
# sinks see 87 ps of slew at TT (bank-signoff-2) against 60: such a leaf
# is split.
set changed [split_slow_clock_leaves 50]

# hold at the fast corner on extracted parasitics, to the margin of the
# specification's Hold margins
repair_timing -hold -hold_margin 5 -verbose
puts "[pad_changed_cells $before] new cells padded by a site"
place_new_cells $before

# The last markers of the route stand at the capture channel's mouth, next
# to the grid's via stacks: the stacks there are thinned out and the nets
# near the markers routed again, with those of the changed cells.
thin_grid_stacks_near_markers $markers 1.0
set nets [concat $changed [nets_of_changed_cells $before] [nets_near_markers $markers 0.5]]
reroute_nets $level $top_layer $nets 25
save_stage $level eco

# figures on extracted parasitics, after the database is saved
extract_routed build/$level/eco.spef
report_insertion_delay build/$level/reports/eco.insertion
report_stage $level eco
puts [format "sig_bank eco: worst hold slack %.1f ps" [worst_slack -min]]
