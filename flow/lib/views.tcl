# Libraries of one corner, typical included, for a hand-off view.
proc read_view_libraries {corner} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $::sram_libs] {
    read_liberty -corner $corner $lib
  }
}

# Slew at a partition's data inputs for the views' setup checks, about the
# slew of the top's repeated row wires at SS. Flat timing judges the rest.
set view_input_slew 100
# the constraints' load on outputs, in fF
set view_output_load 10

# One corner alone, extracted, in a session of its own: with several loaded,
# the fast view would get the slow clock-to-output. The view is written
# without the clock port's driving cell, which write_timing_model would
# count into every arc.
#
# write_timing_model ignores the timing derates, so its arcs are nominal.
# Each port's arcs are measured again with the level's own OCV, and two
# views are written: the late one with the late clock-to-output, the early
# one with the early clock-to-output. Both carry the same input checks.
proc write_partition_view {level corner} {
  read_view_libraries $corner
  read_db build/$level/final.odb
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc flow/$level/$level.sdc
  extract_routed build/$level/final_$corner.spef
  report_insertion_delay build/$level/reports/final_$corner.insertion

  file mkdir build/$level/views
  set nominal build/$level/views/${level}_${corner}_nominal.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $nominal
  write_derated_views $level $corner $nominal
}

# The late and early views from the nominal one. Ports named in kept stay
# with their nominal arcs. A partition's view fails on any other arc without
# a measured path; the top's lists them in its report and goes on.
proc write_derated_views {level corner nominal {kept {}}} {
  # the top adds its own uncertainty
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set arrivals [measure_output_arrivals $kept]
  set checks [measure_input_checks $kept]
  foreach side {late early} {
    set name ${level}_$corner[expr {$side eq "late" ? "" : "_early"}]
    set counts [rewrite_view $nominal build/$level/$name.lib $name $side $checks $arrivals $kept]
    puts "view $name: [join [lmap {key count} $counts {string cat "$count $key"}] {, }]"
    if {[dict get $counts "arcs kept nominal"] && ![llength $kept]} {
      error "view $name: [dict get $counts {arcs kept nominal}] arcs have no measured path"
    }
  }
}

proc kept_port {name kept} {
  foreach pattern $kept {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the setup or hold check of each data input: setup with inputs at the view's
# slew, hold with the constraints' own drive
proc measure_input_checks {kept} {
  set checks {}
  set inputs [get_ports -filter "direction == input" *]
  foreach side {min max} {
    if {$side eq "max"} {
      set_input_transition $::view_input_slew [all_inputs -no_clocks]
    }
    foreach port $inputs {
      set name [get_full_name $port]
      if {[kept_port $name $kept]} {
        continue
      }
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
          continue
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        set slack [get_property $path slack]
        set period [get_property [get_property $path endpoint_clock] period]
        if {$side eq "max"} {
          set required [expr {$end + $slack}]
          set value [expr {$end - $start - ($required - $period)}]
          dict set checks $name setup_rising $edge $value
        } else {
          set required [expr {$end - $slack}]
          set value [expr {$required - ($end - $start)}]
          dict set checks $name hold_rising $edge $value
        }
      }
    }
  }
  return $checks
}

# the late and early arrival of each output, from the clock port's edge
proc measure_output_arrivals {kept} {
  set arrivals {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    if {[kept_port $name $kept]} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
          continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set arrivals $name [dict get {max late min early} $side] $edge $arrival
      }
    }
  }
  return $arrivals
}

# Linear interpolation of a table of the output load, in fF.
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $load} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The nominal tables stand about 30 ps above the measured arrival at every
# load, and their slope lacks the derate. A table is scaled and shifted to
# the measured arrival, and each entry takes the later of the two in the late
# view and the earlier in the early view.
proc safe_side {side scaled shifted} {
  return [expr {$side eq "late" ? max($scaled, $shifted) : min($scaled, $shifted)}]
}

# The nominal view with each input check replaced by the measured one and
# each clock-to-output table scaled to the measured arrival at the
# constraints' load. Returns the counts of what changed.
proc rewrite_view {nominal out library side checks arrivals kept} {
  set load $::view_output_load
  set counts {"input checks" 0 "output tables" 0 "arcs kept nominal" 0}
  set pin ""
  set type ""
  set table ""
  set index {}
  set text {}
  set channel [open $nominal]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(\w+)\((scalar|template_\d+)\)} $line -> table]} {
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
      set edge [string map {_constraint "" cell_ ""} $table]
      if {[kept_port $pin $kept]} {
      } elseif {$type in {setup_rising hold_rising} && $edge in {rise fall}} {
        if {[dict exists $checks $pin $type $edge]} {
          set line [format {%svalues("%.5f");} $indent [dict get $checks $pin $type $edge]]
          dict incr counts "input checks"
        } else {
          dict incr counts "arcs kept nominal"
          puts "view $library: $pin $type $edge has no measured path, nominal arc kept"
        }
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        if {[dict exists $arrivals $pin $side $edge]} {
          set values [split [string map {" " ""} $numbers] ,]
          set measured [dict get $arrivals $pin $side $edge]
          set nominal [table_at $index $values $load]
          set line "$indent[format {values("%s");} [join [lmap value $values {
            format %.5f [safe_side $side [expr {$value * $measured / $nominal}] [expr {$value + $measured - $nominal}]]
          }] ,]]"
          dict incr counts "output tables"
        } else {
          dict incr counts "arcs kept nominal"
          puts "view $library: $pin $type $edge has no measured path, nominal arc kept"
        }
      }
    }
    lappend text $line
  }
  close $channel
  set channel [open $out w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  return $counts
}
