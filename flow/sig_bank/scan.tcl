source flow/sig_bank/setup.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
open_backend_stage $level place 0
set_level_layers $top_layer

# scan flops in place of the plain ones
puts "scan flops: [swap_scan_flops {}]"
detailed_placement

# chains by location
set chains [stitch_scan_chains $scan_chains scan_en]
report_scan_chains build/$level/reports/scan.chains $chains $chain_limit

# the enable's tree and the new loads
free_scan_enable
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $level scan
save_stage $level scan
