source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
source flow/lib/route.tcl
open_backend_stage $level grt 1

# Past 20 iterations the last markers at the capture channel's mouth only
# move about, so the nets around them are routed again.
route_in_detail $level $top_layer 20
reroute_near_markers $level $top_layer 2.0 4 3
save_stage $level route
