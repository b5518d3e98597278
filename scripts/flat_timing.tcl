source scripts/flat_design.tcl

set work [work_folder flat_timing]

# Each mode and corner is timed in an sta session of its own, since a second
# corner in one session mixes the corners' latencies of the divided clock.
if {![info exists ::env(MODE)]} {
  set results {}
  set verdicts {}
  set failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set log $work/${mode}_$corner.log
      file delete $work/${mode}_$corner.crossings $work/${mode}_$corner.budgets
      lassign [run_session [info script] $log [list MODE=$mode CORNER=$corner]] status text
      if {[regexp -line "^flat $mode $corner: (PASS|FAIL), setup (\\S+) ps, hold (\\S+) ps" $text \
             line verdict setup hold]} {
        lappend results "$mode $corner setup $setup ps hold $hold ps"
      } else {
        set line "flat $mode $corner: FAIL, no result (see $log)"
        set verdict FAIL
      }
      puts $line
      lappend verdicts $line
      if {[regexp -line "^flat $mode $corner worst .*$" $text paths]} {
        puts $paths
        lappend verdicts $paths
      }
      if {![regexp -line "^flat $mode $corner hand-off: (PASS|FAIL).*$" $text handoff handoff_verdict]} {
        set handoff "flat $mode $corner hand-off: FAIL, no result (see $log)"
        set handoff_verdict FAIL
      }
      puts $handoff
      lappend verdicts $handoff
      incr failed [expr {$status != 0 || $verdict ne "PASS" || $handoff_verdict ne "PASS"}]
    }
  }
  set parasitics [parasitics_note {slow fast}]

  # Excerpt for the run record: the worst slack of each path group and
  # crossing in every mode and corner, from the sessions' crossing tables.
  set columns {}
  set rows {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set slacks {}
      if {[file exists $work/${mode}_$corner.crossings]} {
        set channel [open $work/${mode}_$corner.crossings]
        foreach line [split [read $channel] "\n"] {
          if {[regexp {^(\S+(?: \S+)*) +(setup|hold) +(no path|no copy|\S+)} $line -> row side slack]} {
            dict set slacks $row $side [expr {$slack eq "no path" ? "none" : $slack eq "no copy" ? "n/a" : $slack}]
            if {$row ni $rows} {
              lappend rows $row
            }
          }
        }
        close $channel
      }
      dict set columns "$mode $corner" $slacks
    }
  }
  set excerpt [open $work/flat_timing_excerpt.txt w]
  puts $excerpt "flat timing $parasitics: worst slack in ps, setup / hold, by path group and crossing"
  puts $excerpt "(none: no such path; n/a: no table, no such path group in that mode or no such partition copy)"
  puts $excerpt [string trimright [format %-20s%s "" [join [lmap column [dict keys $columns] {format %-18s $column}] ""]]]
  set pathless {}
  foreach row $rows {
    set cells {}
    foreach slacks [dict values $columns] {
      set pair {}
      foreach side {setup hold} {
        lappend pair [expr {[dict exists $slacks $row $side] ? [dict get $slacks $row $side] : "n/a"}]
      }
      lappend cells [join $pair " / "]
    }
    if {![regexp {\d|n/a} $cells]} {
      lappend pathless $row
      continue
    }
    puts $excerpt [string trimright [format %-20s%s $row [join [lmap cell $cells {format %-18s $cell}] ""]]]
  }
  if {[llength $pathless]} {
    set wrapped "no path in any mode or corner:"
    foreach row $pathless {
      if {[string length "$wrapped $row,"] > 100} {
        puts $excerpt $wrapped
        set wrapped " "
      }
      append wrapped " $row,"
    }
    puts $excerpt [string trimright $wrapped ,]
  }
  puts $excerpt "\n[join $verdicts "\n"]"
  close $excerpt
  puts "flat timing excerpt: $work/flat_timing_excerpt.txt"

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

# hand-off report by path group, crossing and port group
if {[catch {source scripts/flat_handoff.tcl} error]} {
  lappend handoff_problems "stopped: $error"
}

puts [format "%s: %s, setup %.1f ps, hold %.1f ps, report %s" $name $result $setup $hold $report]
puts "$name worst setup [lindex $paths 0], worst hold [lindex $paths 1]"
if {[llength $handoff_problems]} {
  puts "$name hand-off: FAIL, [join $handoff_problems {; }]"
} else {
  puts "$name hand-off: PASS, $work/${mode}_$corner.crossings and .budgets"
}
exit [expr {$result ne "PASS" || [llength $handoff_problems]}]
