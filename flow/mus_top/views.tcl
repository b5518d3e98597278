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
  foreach partition [partitions_of $level] {
    read_liberty -corner $corner build/$partition/${partition}_$corner.lib
  }
  set_dont_use $dont_use
  set clock_tree_built 1
  read_sdc flow/$level/$level.sdc
  extract_routed
  write_spef build/$level/final_$corner.spef
  report_top_latency build/$level/reports/final_$corner.latency
  write_timing_model -library_name ${level}_$corner -cell_name $level build/$level/${level}_$corner.lib
}
