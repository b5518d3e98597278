# Libraries of one corner, typical included, for a hand-off view.
proc read_view_libraries {corner} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $::sram_libs] {
    read_liberty -corner $corner $lib
  }
}

# Slews at the data inputs, in ps, at which each input's setup and hold
# checks are measured: the views carry them as tables of the input's
# transition. The top's drivers of the partitions' pins reach 240 ps at SS.
set view_input_slews {5 20 50 100 200 400}
# the constraints' load on outputs, in fF
set view_output_load 10
# Transition of the clock at a partition's clock port, in ps, the least and
# the most: the top's tree reaches the five copies' clock pins at 16 to
# 69.4 ps over the three corners (release-3), and the clock report fails a
# pin outside this range. The early side times the early clock paths (the
# early clock-to-output and the capture clock of the setup checks), the late
# side the late ones (the late clock-to-output and the capture clock of the
# hold checks), so that each view holds over the whole range.
set view_clock_slew {min 15 max 75}

# One corner alone, extracted, in a session of its own: with several loaded,
# the fast view would get the slow clock-to-output. The view is written
# without driving cells (read_view_sdc): write_timing_model would count the
# clock port's into every arc, and an input's driving cell sets its slew
# whatever set_input_transition says, so the checks would all be measured
# at the slew of that one cell.
#
# write_timing_model ignores the timing derates, so its arcs are nominal.
# Each port's arcs are measured again with the level's own OCV, and two
# views are written: the late one with the late clock-to-output, the early
# one with the early clock-to-output. Both carry the same input checks.
#
# An input's hold check is the later of the hold requirement measured inside
# the level and its minimum input budget, since the level is signed off on
# inputs that arrive no earlier than the budget after its reference
# register's early clock. The top's hold repair and its sign-off on the views
# then hold every budget. The check counts from the clock pin, against the
# clock's late arrival there and the top's hold uncertainty, so the view asks
# for somewhat more than the budget that flat timing reads.
proc write_partition_view {level corner} {
  read_view_libraries $corner
  read_db build/$level/final.odb
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  set ::timing_view 1
  read_view_sdc flow/$level/$level.sdc
  set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set_input_transition -min [dict get $::view_clock_slew min] $clock_ports
  set_input_transition -max [dict get $::view_clock_slew max] $clock_ports
  extract_routed build/$level/final_$corner.spef
  report_insertion_delay build/$level/reports/final_$corner.insertion

  file mkdir build/$level/views
  set nominal build/$level/views/${level}_${corner}_nominal.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $nominal
  write_derated_views $level $corner $nominal
}

# The constraints without their driving cells, for a view session.
proc read_view_sdc {file} {
  rename ::set_driving_cell ::view_set_driving_cell
  proc ::set_driving_cell {args} {}
  set status [catch {read_sdc $file} message options]
  rename ::set_driving_cell {}
  rename ::view_set_driving_cell ::set_driving_cell
  return -options $options $message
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

# the setup and hold checks of each data input at each of the views' input
# slews, a list in the order of the slews
proc measure_input_checks {kept} {
  set checks {}
  set inputs [get_ports -filter "direction == input" *]
  foreach slew $::view_input_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    foreach side {min max} {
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
            dict lappend checks [list $name setup_rising $edge] $value
          } else {
            # the later of the measured requirement and the earliest arrival
            # that the constraints' minimum input delay promises, so that
            # the top's hold repair and its sign-off hold the budget
            set required [expr {$end - $slack}]
            set value [expr {max($required - ($end - $start), $start)}]
            dict lappend checks [list $name hold_rising $edge] $value
          }
        }
      }
    }
  }
  # a check with a path at some slews and none at others is not a table
  dict for {key values} $checks {
    if {[llength $values] != [llength $::view_input_slews]} {
      error "view: [join $key { }] has a path at [llength $values] of [llength $::view_input_slews] input slews"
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
#
# write_timing_model gives an output pin the capacitance of its net inside
# the level, and indexes the pin's tables by the whole load, that capacitance
# included, as the top's timer looks them up. The measured arrival, at the
# constraints' load on the port, therefore stands at that load plus the
# pin's capacitance in the table. Read at the constraints' load alone, a
# pin with 5.6 fF inside (sig_bank's mt_hit) came out 12.8 ps late in the
# early view at FF, and its hold at the top 11 ps optimistic.
proc rewrite_view {nominal out library side checks arrivals kept} {
  set counts {"input checks" 0 "output tables" 0 "arcs kept nominal" 0}
  set pin ""
  set capacitance ""
  set type ""
  set table ""
  set index {}
  set text {}
  set channel [open $nominal]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
      append line "\n  lu_table_template(view_input_slew) \{"
      append line "\n    variable_1 : constrained_pin_transition;"
      append line "\n    index_1(\"[join $::view_input_slews {, }]\");"
      append line "\n  \}"
    } elseif {[regexp {pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set capacitance ""
    } elseif {$type eq "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(\w+)\((scalar|template_\d+)\)} $line -> table]} {
      # a measured check becomes a table of the input slew
      set edge [string map {_constraint ""} $table]
      if {![kept_port $pin $kept] && $type in {setup_rising hold_rising} &&
          [dict exists $checks [list $pin $type $edge]]} {
        if {![regexp {\(scalar\)} $line]} {
          error "view $library: $pin $type $table is not a scalar"
        }
        set line [string map {(scalar) (view_input_slew)} $line]
      }
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
      set edge [string map {_constraint "" cell_ ""} $table]
      if {[kept_port $pin $kept]} {
      } elseif {$type in {setup_rising hold_rising} && $edge in {rise fall}} {
        if {[dict exists $checks [list $pin $type $edge]]} {
          set values [lmap value [dict get $checks [list $pin $type $edge]] {format %.5f $value}]
          set line "${indent}index_1(\"[join $::view_input_slews {, }]\");\n"
          append line "${indent}values(\"[join $values {, }]\");"
          dict incr counts "input checks"
        } else {
          dict incr counts "arcs kept nominal"
          puts "view $library: $pin $type $edge has no measured path, nominal arc kept"
        }
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        if {[dict exists $arrivals $pin $side $edge]} {
          if {![string is double -strict $capacitance]} {
            error "view $library: $pin has no capacitance ahead of its $table table"
          }
          set load [expr {$::view_output_load + $capacitance}]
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
