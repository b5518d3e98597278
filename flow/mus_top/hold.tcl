source flow/mus_top/setup.tcl
source flow/lib/backend.tcl

# Hold into and out of the AXI registers, and in shift mode, is repaired one
# corner a session: with both corners loaded the divided clock takes the slow
# latency up to its divider at the fast corner too, and the stages before
# leave AXI hold out for that reason. The fast session starts from the global
# route, the slow one from the fast session's database and routes afresh.
set corner $::env(CORNER)
set input [dict get {fast grt slow hold_fast} $corner]
open_backend_stage $level $input 1 [list $corner]
read_partition_views $corner
set_level_layers $top_layer
free_hold_buffers
estimate_parasitics -placement

# shift first, since the functional constraints then redefine every clock
foreach mode {shift func} {
  set SIGNOFF_MODE $mode
  read_sdc flow/$level/$level.sdc
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose
}
detailed_placement
check_placement -verbose

# Slew is repaired to 220 ps, since the routed wires of the long scan and
# port nets came out up to 10% over the estimates that repair saw.
if {$corner eq "slow"} {
  set_max_transition 220 [current_design]
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
  detailed_placement
  route_globally $level $top_layer
  save_stage $level hold
} else {
  save_stage $level hold_fast
}
