source flow/correlator/setup.tcl
source flow/lib/backend.tcl
open_backend_stage $level grt 1

route_in_detail $level $top_layer 20
reroute_violations $level $top_layer
save_stage $level route
