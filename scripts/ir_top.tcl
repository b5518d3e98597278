source flow/platform.tcl

# limit and typical supply of the specification
set supply 0.7
set limit_pct 2.0

# Each rail's bumps sit on every second M9 strap of that rail, VDD from the
# second strap and VSS from the first so that the rails alternate along a row,
# in rows 50 um apart, as the sign-off settings place their source points. A
# 16 um pad feeds its strap over that length.
set bump_row_pitch [expr {[info exists ::env(BUMP_ROW_PITCH)] ? $::env(BUMP_ROW_PITCH) : 50.0}]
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

# The top's own cells are taken at the typical corner with the default
# activity.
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

# Each partition draws its power on the workload, as its own sign-off run
# measured it from the simulated activity. The default activity of the tool
# reads the correlator five times higher, since it takes every register as
# clocked in every cycle.
proc workload_mw {level} {
  set variable REPORT_$level
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$level/report.json"}]
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set text [read [set channel [open $path]]]
  close $channel
  if {![regexp {"figures":\s*\{[^\}]*?"power_mw":\s*([0-9.eE+-]+)} $text -> milliwatts]} {
    fail "no power_mw figure in $path"
  }
  return $milliwatts
}

set partition_mw {}
foreach level {sig_bank correlator} {
  dict set partition_mw $level [workload_mw $level]
  puts [format "%-10s %6.2f mW on the workload" $level [dict get $partition_mw $level]]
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
proc strap_centres {net layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set die [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set results {}
set worst_pct 0.0
foreach {net level first} [list VDD $supply 1 VSS 0.0 0] {
  set straps [lrange [strap_centres $net M9] $first end]
  if {[llength $straps] < 2} {
    fail "$net has [llength $straps] M9 straps"
  }
  set sources $work/$net.vsrc
  set channel [open $sources w]
  set bumps 0
  foreach x [lmap {first second} $straps { set first }] {
    for {set y [expr {$bump_row_pitch / 2}]} {$y < $height} {set y [expr {$y + $bump_row_pitch}]} {
      puts $channel "$x,$y,$bump_pad,$level"
      incr bumps
    }
  }
  close $channel
  set bump_pitch [expr {[lindex $straps 2] - [lindex $straps 0]}]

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

set summary [format "%s; limit %.1f mV (%.0f%% of %.2f V); bumps on a %.1f x %.0f um grid for each rail,\
  %.0f um pads; partitions %.1f mW" [join $results {, }] [expr {10.0 * $limit_pct * $supply}] $limit_pct \
  $supply $bump_pitch $bump_row_pitch $bump_pad [expr {1000 * $partition_total}]]
if {$worst_pct > $limit_pct} {
  fail $summary
}
puts "ir top PASS: $summary"
exit 0
