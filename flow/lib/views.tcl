# Libraries of one corner, typical included, for a hand-off view.
proc read_view_libraries {corner} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $::sram_libs] {
    read_liberty -corner $corner $lib
  }
}

# One corner alone, extracted, in a session of its own: with several loaded,
# the fast view would get the slow clock-to-output. The view is written
# without the clock port's driving cell, which write_timing_model would
# count into every arc.
proc write_partition_view {level corner} {
  read_view_libraries $corner
  read_db build/$level/final.odb
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc flow/$level/$level.sdc
  extract_routed build/$level/final_$corner.spef
  report_insertion_delay build/$level/reports/final_$corner.insertion
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    build/$level/${level}_$corner.lib
}
