source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/route.tcl
open_top_stage grt 1

# As in the partitions, the nets around the markers left after the router's
# iterations are routed again.
route_in_detail $level $top_layer 30
reroute_near_markers $level $top_layer 2.0 4 3
save_stage $level route
