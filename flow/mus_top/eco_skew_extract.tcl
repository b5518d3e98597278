# parasitics of the port change, in a session of their own like
# flow/eco_extract.tcl
source flow/mus_top/setup.tcl
read_db build/$level/eco_ports.odb
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/$level/eco_ports.spef
