source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# The second change on the routed bank: the clock leaf that eco-1 split is
# split again by side, since two register clock pins at its east end still
# saw 76.7 ps of slew at TT (bank-signoff-4, limit 60).
read_eco_libraries
read_db build/$level/eco.odb
set_dont_use $::dont_use
set clock_tree_built 1
read_sdc flow/$level/$level.sdc
source $::platform_dir/setRC.tcl

set before [instance_masters]
global_route -start_incremental
set changed [resplit_clock_leaves_by_side before]
puts "[pad_changed_cells $before] moved cells padded by a site"
place_new_cells $before
set nets [lsort -unique [concat $changed [nets_beside_changed_cells $before 0.5]]]
puts "rerouting [llength $nets] nets"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_level_layers $top_layer
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco2.rpt
route_change $level $top_layer 25
save_stage $level eco2
