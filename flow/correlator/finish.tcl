source flow/correlator/setup.tcl
source flow/lib/backend.tcl
source flow/lib/names.tcl
open_backend_stage $level route 1

rename_bracketed_instances
fill_rows
save_final $level

# figures on extracted parasitics, without the filler
remove_fillers
free_scan_enable
extract_routed
report_insertion_delay build/$level/reports/final.insertion
report_stage $level final
