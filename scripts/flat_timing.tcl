source flow/platform.tcl

set copies {sig_bank {u_bank0 u_bank1 u_bank2 u_bank3} correlator u_corr}
set library_corner {slow SS fast FF}
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/flat_timing"}]
file mkdir $work

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Without parasitics the synthesized netlists are timed, with ideal clocks.
proc netlist {level} {
  set default [expr {$::no_spef ? "build/$level/synth.v" : "build/$level/final.v"}]
  return [setting NETLIST_$level $default]
}

proc spef {level corner} {
  return [setting SPEF_${level}_$corner build/$level/final_$corner.spef]
}

# Each mode and corner is timed in an sta session of its own, since a second
# corner in one session mixes the corners' latencies of the divided clock. A
# session that hangs is stopped after an hour and fails.
if {![info exists ::env(MODE)]} {
  set results {}
  set failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set log $work/${mode}_$corner.log
      set status [catch {exec timeout 3600 env MODE=$mode CORNER=$corner sta -no_init -exit [info script] \
                           > $log 2>@1}]
      set text [read [set channel [open $log]]]
      close $channel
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
  set parasitics [expr {$no_spef ? "without parasitics" : "with extracted parasitics"}]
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

# libraries, netlists and parasitics of one corner
foreach lib [concat [corner_libs [dict get $library_corner $corner]] $sram_libs] {
  read_liberty $lib
}
foreach level {mus_top sig_bank correlator} {
  if {![file exists [netlist $level]]} {
    puts "$name: FAIL, [netlist $level] is missing"
    exit 1
  }
  read_verilog [netlist $level]
}
link_design mus_top

if {!$no_spef} {
  foreach file [concat [spef mus_top $corner] [spef sig_bank $corner] [spef correlator $corner]] {
    if {![file exists $file]} {
      puts "$name: FAIL, $file is missing"
      exit 1
    }
  }
  read_spef [spef mus_top $corner]
  dict for {level instances} $copies {
    foreach instance $instances {
      read_spef -path $instance [spef $level $corner]
    }
  }
}

# The top's constraints hold the ports and clocks. The SRAMs have a typical
# view only, so they take the banks' wider derate here as well.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {!$no_spef}]
read_sdc flow/mus_top/mus_top.sdc
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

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
