source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/views.tcl

# One corner a session, with the partitions' views of that corner.
set corner $::env(VIEW)
if {$corner eq "abstract"} {
  write_abstract $level
} else {
  read_view_libraries $corner
  read_db build/$level/final.odb
  read_partition_views $corner
  set_dont_use $dont_use
  set clock_tree_built 1
  read_view_sdc flow/$level/$level.sdc
  # each corner's session extracts into a file of its own: the three run side
  # by side, and a shared file was overwritten while another session read it
  extract_routed build/$level/final_$corner.spef
  report_top_latency build/$level/reports/final_$corner.latency
  file mkdir build/$level/views
  set nominal build/$level/views/${level}_${corner}_nominal.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $nominal

  # The AXI ports are timed against axi_clk_out, the resets by their bound,
  # and scan_in only in shift mode: they keep the nominal arcs.
  write_derated_views $level $corner $nominal {s_axi_* axi_clk_out scan_in* rst_n axi_rst_n}
}
