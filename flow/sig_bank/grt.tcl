source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
open_backend_stage $level cts 1
free_scan_enable

route_globally $level $top_layer
estimate_parasitics -global_routing

# the reference register chosen again on the global routes
read_sdc flow/$level/$level.sdc
free_scan_enable
estimate_parasitics -global_routing
report_stage $level grt_initial

repair_on_global_routes $level 35 5
report_insertion_delay build/$level/reports/grt.insertion
report_stage $level grt
save_stage $level grt
