source scripts/flat_design.tcl

set work [work_folder flat_timing]

# Each mode and corner is timed in an sta session of its own, since a second
# corner in one session mixes the corners' latencies of the divided clock.
if {![info exists ::env(MODE)]} {
  set results {}
  set failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set log $work/${mode}_$corner.log
      lassign [run_session [info script] $log [list MODE=$mode CORNER=$corner]] status text
      if {[regexp -line "^flat $mode $corner: (PASS|FAIL), setup (\\S+) ps, hold (\\S+) ps" $text \
             line verdict setup hold]} {
        lappend results "$mode $corner setup $setup ps hold $hold ps"
      } else {
        set line "flat $mode $corner: FAIL, no result (see $log)"
        set verdict FAIL
      }
      puts $line
      if {[regexp -line "^flat $mode $corner worst .*$" $text paths]} {
        puts $paths
      }
      incr failed [expr {$status != 0 || $verdict ne "PASS"}]
    }
  }
  set parasitics [parasitics_note {slow fast}]
  if {$failed} {
    puts "flat timing FAIL $parasitics: $failed of 4 mode and corner runs failed"
    exit 1
  }
  puts "flat timing PASS $parasitics: [join $results {, }]"
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set name "flat $mode $corner"
read_flat_design $name $corner $mode

# slack and the worst paths
set report $work/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
if {!$no_spef} {
  report_parasitic_annotation -report_unannotated >> $report
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set paths {}
foreach {side slack} [list max $setup min $hold] {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    lappend paths "[get_full_name [get_property $worst startpoint]] to\
      [get_full_name [get_property $worst endpoint]]"
  }
}
set result [expr {$setup >= 0 && $hold >= 0 && [llength $paths] == 2 ? "PASS" : "FAIL"}]
puts [format "%s: %s, setup %.1f ps, hold %.1f ps, report %s" $name $result $setup $hold $report]
puts "$name worst setup [lindex $paths 0], worst hold [lindex $paths 1]"
exit [expr {$result ne "PASS"}]
