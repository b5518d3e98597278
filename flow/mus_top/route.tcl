source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
open_top_stage grt 1

route_in_detail $level $top_layer
save_stage $level route
