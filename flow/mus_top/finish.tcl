source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
open_top_stage eco 1

fill_rows
save_final $level
write_sdc -no_timestamp build/$level/final.sdc

# figures on extracted parasitics, without the filler
remove_fillers
free_scan_enable
extract_routed
report_top_latency build/$level/reports/final.latency
report_stage $level final
