source scripts/flat_design.tcl

set work [work_folder flat_timing]

# Each mode and corner is timed in an sta session of its own, since a second
# corner in one session mixes the corners' latencies of the divided clock. A
# second session times the top on the partitions' views after the flat one.
if {![info exists ::env(MODE)]} {
  set results {}
  set verdicts {}
  set view_differences {}
  set failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set log $work/${mode}_$corner.log
      file delete $work/${mode}_$corner.crossings $work/${mode}_$corner.budgets $work/${mode}_$corner.minimum
      set variables [list MODE=$mode CORNER=$corner]
      if {!$no_spef} {
        lassign [write_top_constraints $work $mode $corner] sdc_status sdc_line
        if {$sdc_status ne "PASS"} {
          puts $sdc_line
          lappend verdicts $sdc_line
          incr failed
          continue
        }
        lappend variables TOP_SDC=$sdc_line
      }
      lassign [run_session [info script] $log $variables] status text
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

      set view_log $work/${mode}_${corner}_views.log
      file delete $work/${mode}_$corner.correlation
      lassign [run_session [info script] $view_log [concat $variables VIEWS=1]] view_status view_text
      if {![regexp -line "^flat $mode $corner correlation: (PASS|FAIL).*$" $view_text correlation correlation_verdict]} {
        set correlation "flat $mode $corner correlation: FAIL, no result (see $view_log)"
        set correlation_verdict FAIL
      }
      puts $correlation
      lappend verdicts $correlation
      if {![regexp -line "^flat $mode $corner view minus flat: (.*)$" $view_text -> differences]} {
        set differences "no result"
      }
      dict set view_differences "$mode $corner" $differences
      incr failed [expr {$status != 0 || $verdict ne "PASS" || $handoff_verdict ne "PASS" ||
                         $view_status != 0 || $correlation_verdict ne "PASS"}]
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

  # view against flat timing, one line a mode and corner
  puts $excerpt "\nview minus flat slack at the partition pins in ps, setup / hold, the largest over the copies"
  puts $excerpt "of each port group (above 0: the view is optimistic)"
  dict for {column differences} $view_differences {
    puts $excerpt "$column: $differences"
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

# The view session times the same top with the partitions as their views
# and sets its slack at the partition pins against the flat session's table.
if {[string is true -strict [setting VIEWS 0]]} {
  set name "flat $mode $corner correlation"
  read_view_design $name $corner $mode [top_constraints]
  set problems {}

  # flat slack by copy, group and side
  set table $work/${mode}_$corner.budgets
  if {![file exists $table]} {
    puts "$name: FAIL, $table is missing"
    exit 1
  }
  set flat {}
  set channel [open $table]
  foreach line [lrange [split [read $channel] "\n"] 3 end] {
    if {[regexp {^(\S+(?: \S+)*) +(setup|hold|-) +(no path|no pin|no copy|-?\d+\.\d)(?:  |$)} $line -> row side slack]} {
      dict set flat $row $side $slack
    } elseif {$line ne ""} {
      lappend problems "unparsed line in $table: $line"
    }
  }
  close $channel

  set level_of {}
  dict for {level instances} $copies {
    foreach instance $instances {
      dict set level_of $instance $level
    }
  }
  set row_format "%-26s %-5s %9s %9s %9s  %s  %s"
  set correlation [open $work/${mode}_$corner.correlation w]
  puts $correlation "view-based against flat timing, $mode mode, $corner corner, [parasitics_note $corner]"
  puts $correlation "slack of the worst path through the partition's pins of each port group, and view minus"
  puts $correlation "flat (above 0: the view is optimistic)"
  puts $correlation [format $row_format "copy and port group" side flat_ps view_ps view-flat \
                       "view startpoint" "view endpoint"]
  set largest {}
  dict for {row paths} [port_group_paths problems] {
    foreach side {setup hold} {
      set start ""
      set end ""
      if {$paths in {"no copy" "no pin"}} {
        set view $paths
      } elseif {[llength [dict get $paths $side]]} {
        lassign [dict get $paths $side] slack start end
        set view [format %.1f $slack]
      } else {
        set view "no path"
      }
      set flat_slack [expr {[dict exists $flat $row $side] ? [dict get $flat $row $side] :
                            [dict exists $flat $row -] ? [dict get $flat $row -] : "no row"}]
      if {[string is double -strict $view] && [string is double -strict $flat_slack]} {
        set difference [expr {round(($view - $flat_slack) * 10) / 10.0}]
        set key [list [dict get $level_of [lindex $row 0]] [lrange $row 1 end] $side]
        if {![dict exists $largest $key] || $difference > [dict get $largest $key]} {
          dict set largest $key $difference
        }
        set difference [format %+.1f $difference]
      } elseif {$view eq $flat_slack} {
        set difference none
      } else {
        lappend problems "$row $side: flat $flat_slack, view $view"
        set difference mismatch
      }
      puts $correlation [format $row_format $row $side $flat_slack $view $difference $start $end]
    }
  }

  # largest difference of each group over the copies
  set entries {}
  dict for {level groups} $port_groups {
    set heading "$level "
    foreach group [dict keys $groups] {
      set pair {}
      foreach side {setup hold} {
        set key [list $level $group $side]
        if {[dict exists $largest $key]} {
          lappend pair [format %+.1f [dict get $largest $key]]
        } else {
          lappend pair none
        }
      }
      lappend entries "$heading$group [join $pair { / }]"
      set heading ""
    }
  }
  puts "flat $mode $corner view minus flat: [join $entries {, }]"

  if {[llength $problems]} {
    puts $correlation "\n[join $problems "\n"]"
    close $correlation
    set more [expr {[llength $problems] > 3 ? ", and [expr {[llength $problems] - 3}] more" : ""}]
    puts "$name: FAIL, [join [lrange $problems 0 2] {; }]$more, $work/${mode}_$corner.correlation"
    exit 1
  }
  close $correlation
  puts "$name: PASS, $work/${mode}_$corner.correlation"
  exit 0
}

set name "flat $mode $corner"
read_flat_design $name $corner $mode [top_constraints]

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
