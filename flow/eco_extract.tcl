# Parasitics of a level's routed database, for its engineering change. The
# extraction runs in a session of its own, since it leaves the wires in a
# form that the detailed router can no longer read.
source flow/$::env(LEVEL)/setup.tcl
read_db build/$level/route.odb
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/$level/route.spef
