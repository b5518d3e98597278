source flow/correlator/setup.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
open_backend_stage $level scan 0
set_level_layers $top_layer
puts "[bypass_scan_link_buffers] scan link buffers taken out"
estimate_parasitics -placement

# register tree, SRAMs hung on its leaves
set clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clocks [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -repair_clock_nets
attach_macro_clocks $sram_clocks $clock_buffer
detailed_placement

# constraints against the built tree, the reference register chosen on the
# estimated clock wires
set clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/$level/$level.sdc
estimate_parasitics -placement
report_insertion_delay build/$level/reports/cts.insertion

# chains again, leaf by leaf on the built tree
stitch_on_clock_tree $level clk
report_stage $level cts_tree

# setup and hold repair
free_scan_enable
repair_both_corners 30 5
buffer_inputs BUFx4_ASAP7_75t_R
detailed_placement

estimate_parasitics -placement
report_insertion_delay build/$level/reports/cts.insertion
report_stage $level cts
save_stage $level cts
