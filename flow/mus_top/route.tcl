source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
open_top_stage grt 1

# As in the partitions, the nets of the markers left after the router's
# iterations are routed again alone.
route_in_detail $level $top_layer 30
reroute_violations $level $top_layer
save_stage $level route
