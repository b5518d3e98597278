source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
open_backend_stage $level grt 1

# Past 20 iterations the last markers at the capture channel's mouth only
# move about, on one thread and for 5 to 8 minutes an iteration, and routing
# the nets around them again brought more markers than it removed. The
# route stops there, and what is left stays listed.
route_in_detail $level $top_layer 20
save_stage $level route
