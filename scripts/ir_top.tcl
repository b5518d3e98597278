source flow/platform.tcl

# limit and supply of the specification
set supply 0.63
set limit_pct 2.0
set macro_mw {fakeram_256x128 3.0 fakeram_256x64 2.0}

# C4 bumps on a 50 um pitch for each rail, the VSS array offset by half a pitch
# in both directions, each bump feeding the straps under its 16 um pad
set bump_pitch [expr {[info exists ::env(BUMP_PITCH)] ? $::env(BUMP_PITCH) : 50.0}]
set bump_pad 16.0

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/ir_top"}]
file mkdir $work

proc database {level} {
  set variable ODB_$level
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$::stage.odb"}]
}

proc fail {message} {
  puts "ir top FAIL: $message"
  exit 1
}

# Power is taken at the typical corner with the default activity, as the
# partitions' own analysis has it.
proc read_design {path sdc} {
  foreach lib [concat [corner_libs TT] $::sram_libs] {
    read_liberty $lib
  }
  if {![file exists $path]} {
    fail "$path is missing"
  }
  read_db $path
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
}

# A partition's cell power, with its macros counted apart, is measured in an
# OpenROAD session of its own on that partition's database.
if {[info exists ::env(PARTITION)]} {
  set level $::env(PARTITION)
  read_design [database $level] flow/$level/$level.sdc
  estimate_parasitics -placement
  report_power > $work/power_$level.rpt
  set report [read [set channel [open $work/power_$level.rpt]]]
  close $channel
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]
      || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
    fail "no power report for $level"
  }
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set macros [expr {$macros + [dict get $macro_mw $master]}]
    }
  }
  puts [format "partition %s cells %.3f mW macros %.3f mW" $level \
          [expr {1000.0 * ($total - $macro)}] $macros]
  exit 0
}

set partition_mw {}
foreach level {sig_bank correlator} {
  set log $work/power_$level.log
  catch {exec env PARTITION=$level openroad -exit -no_init -no_splash -threads 2 [info script] \
           > $log 2>@1}
  set text [read [set channel [open $log]]]
  close $channel
  if {![regexp -line "^partition $level cells (\\S+) mW macros (\\S+) mW" $text -> cells macros]} {
    fail "no power for $level (see $log)"
  }
  dict set partition_mw $level [expr {$cells + $macros}]
  puts [format "%-10s cells %6.2f mW, macros %5.2f mW" $level $cells $macros]
}

# the top, with each partition's power in its instance
read_design [database mus_top] flow/mus_top/mus_top.sdc
# M8 and M9 have no resistance in the platform. They take the extraction
# rules' value rounded up, as the sign-off command does.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set partition_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_mw $master]} {
    set watts [expr {[dict get $partition_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set partition_total [expr {$partition_total + $watts}]
  }
}
if {$partition_total == 0.0} {
  fail "no partition in [database mus_top]"
}

# bump arrays and the drop of each rail
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set results {}
set worst_pct 0.0
foreach {net offset level} [list VDD [expr {$bump_pitch / 2}] $supply VSS $bump_pitch 0.0] {
  set sources $work/$net.vsrc
  set channel [open $sources w]
  set bumps 0
  for {set x $offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      puts $channel "$x,$y,$bump_pad,$level"
      incr bumps
    }
  }
  close $channel

  set voltages $work/$net.voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # The ground's drop is its rise above 0 V.
  set worst 0.0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] 5]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  lappend results [format "%s %.1f mV (%.2f%%) from %d bumps" $net [expr {1000 * $worst}] $pct $bumps]
}

set summary [format "%s; limit %.1f mV (%.0f%% of %.2f V); bumps %.0f um apart on each rail, %.0f um pads;\
  partitions %.1f mW" [join $results {, }] [expr {10.0 * $limit_pct * $supply}] $limit_pct $supply \
  $bump_pitch $bump_pad [expr {1000 * $partition_total}]]
if {$worst_pct > $limit_pct} {
  fail $summary
}
puts "ir top PASS: $summary"
exit 0
