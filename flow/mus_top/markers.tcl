source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl
open_top_stage eco_setup 1

# The changes after routing left markers in the crowded row west of the
# ingress (609 after the hold change and 293 after the setup change, in
# top-run3), and the incremental route's later iterations cleared none. As
# after the first route, the nets near them are routed again from scratch,
# and as in the changes, a pin without an access point has its cell's nets
# routed again (flow/lib/eco_neighbours.tcl).
set report build/$level/reports/eco.drc
for {set round 1} {$round <= 3} {incr round} {
  set nets [nets_near_markers $report 2.0]
  if {![llength $nets]} {
    break
  }
  puts "round $round: rerouting [llength $nets] nets near the markers"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  set_level_layers $top_layer
  route_change $level $top_layer 4 5
}
set channel [open $report]
puts "markers left: [regexp -all {violation type} [read $channel]]"
close $channel
save_stage $level markers
