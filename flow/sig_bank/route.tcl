source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
open_backend_stage $level grt 1

# Past 20 iterations the last markers at the capture channel only move about,
# so their nets are routed again alone.
route_in_detail $level $top_layer 20
reroute_violations $level $top_layer
save_stage $level route
