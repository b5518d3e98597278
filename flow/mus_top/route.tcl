source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/route.tcl
open_top_stage hold 1

# As in the partitions, the nets around the markers left after the router's
# full iterations are routed again. Its later iterations work tile by tile on
# one thread and took 5 to 8 minutes each in the bank.
route_in_detail $level $top_layer 15
reroute_near_markers $level $top_layer 2.0 4 2
save_stage $level route
