source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
open_top_stage cts 1
free_scan_enable
skip_axi_hold

route_globally $level $top_layer
estimate_parasitics -global_routing

# the reference register chosen again on the global routes
read_sdc flow/$level/$level.sdc
free_scan_enable
skip_axi_hold
estimate_parasitics -global_routing
report_stage $level grt_initial

# Hold repair may stop at its buffer cap, as it does at the tree stage; the
# incremental routes are then closed here.
if {[catch {repair_on_global_routes $level 25 10} message]} {
  puts "repair on global routes stopped: $message"
  detailed_placement
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_timing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}
report_top_latency build/$level/reports/grt.latency
report_stage $level grt
save_stage $level grt
