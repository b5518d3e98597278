source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# Hold on the routed top at the fast corner alone, with the partitions' fast
# views and the extracted parasitics (flow/eco_extract.tcl), in shift and
# functional mode: the flow's hold stages saw placement estimates, and
# sign-off found a few endpoints up to 5 ps short after routing (top-run1).
# One corner a session, since with two the divided clock takes the slow
# latency up to its divider at the fast corner too.
set corner fast
open_backend_stage $level route 0 [list $corner]
foreach partition [partitions_of $level] {
  read_liberty -corner $corner build/$partition/${partition}_$corner.lib
}
set clock_tree_built 1
set_level_layers $top_layer
free_hold_buffers

read_spef -corner $corner build/$level/route.spef

set before [instance_masters]
global_route -start_incremental
foreach mode {shift func} {
  set SIGNOFF_MODE $mode
  read_sdc flow/$level/$level.sdc
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 8 -max_buffer_percent 2 -verbose
}
puts "[pad_changed_cells $before] new cells padded by a site"
place_new_cells $before
set nets [lsort -unique [concat [nets_of_changed_cells $before] [nets_beside_changed_cells $before 0.5]]]
puts "rerouting [llength $nets] nets"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
route_change $level $top_layer 15 5
save_stage $level eco
