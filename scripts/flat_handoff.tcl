set sides {max setup min hold}
set row_format "%-26s %-5s %9s  %s  %s"
set partitions [concat {*}[dict values $copies]]
set regions [concat top $partitions]
set handoff_problems {}

proc table_row {channel name side worst} {
  if {[llength $worst]} {
    lassign $worst slack start end
    puts $channel [format $::row_format $name $side [format %.1f $slack] $start $end]
  } else {
    puts $channel [format $::row_format $name $side "no path" "" ""]
  }
}

# partition copies
set missing {}
dict for {level instances} $copies {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
      lappend handoff_problems "partitions: $instance is not in the netlist"
      lappend missing $instance
    } elseif {[get_property $cell ref_name] ne $level} {
      lappend handoff_problems "partitions: $instance is a [get_property $cell ref_name], not a $level"
    }
  }
}

set crossings [open $work/${mode}_$corner.crossings w]
puts $crossings "flat timing by path group and crossing, $mode mode, $corner corner, [parasitics_note $corner]"

# worst path of each path group
puts $crossings [format $row_format "path group" side slack_ps startpoint endpoint]
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    foreach {side label} $sides {
      table_row $crossings $group $label [worst_path $side -path_group [list $group]]
    }
  }
}

# startpoints and endpoints by the partition copy that holds them
set starts [dict create top [all_inputs]]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [partition_of $pin] $pin
}
set ends {}
foreach pin [sta::endpoints] {
  dict lappend ends [partition_of $pin] $pin
}
foreach region [lsort -unique [concat [dict keys $starts] [dict keys $ends]]] {
  if {$region ni $regions} {
    set found [expr {[dict exists $starts $region] ? [llength [dict get $starts $region]] : 0}]
    lappend handoff_problems "crossings: $region holds $found startpoints and\
      [expr {[dict exists $ends $region] ? [llength [dict get $ends $region]] : 0}] endpoints\
      but is no partition copy, so its crossings can't be classified"
  }
}
foreach region $partitions {
  if {$region ni $missing && (![dict exists $starts $region] || ![dict exists $ends $region])} {
    lappend handoff_problems "crossings: no startpoint or no endpoint in $region"
  }
}

# The design's worst path to an endpoint can hide the worst path of another
# crossing to the same endpoint, so paths are searched once from the
# startpoints of each partition copy, keeping the worst path to every
# endpoint. Each endpoint's worst over these searches must then equal its
# worst in the whole design, or a startpoint was left out.
set count [sta::endpoint_count]
set crossing_worst {}
foreach {side label} $sides {
  set reached {}
  foreach from [dict keys $starts] {
    foreach path [find_timing_paths -path_delay $side -from [dict get $starts $from] -group_path_count $count] {
      set endpoint [get_property $path endpoint]
      set slack [get_property $path slack]
      set key [list $from [partition_of $endpoint] $side]
      if {![dict exists $crossing_worst $key] || $slack < [lindex [dict get $crossing_worst $key] 0]} {
        dict set crossing_worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
      }
      set endpoint_name [get_full_name $endpoint]
      if {![dict exists $reached $endpoint_name] || $slack < [dict get $reached $endpoint_name]} {
        dict set reached $endpoint_name $slack
      }
    }
  }
  set missed {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count] {
    set endpoint_name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $reached $endpoint_name] || [dict get $reached $endpoint_name] > $slack + 0.05} {
      lappend missed $endpoint_name
    }
  }
  if {[llength $missed]} {
    lappend handoff_problems "crossings: the $label searches miss the worst path to [llength $missed]\
      endpoints, first [lindex $missed 0]"
  }
}

# crossings in table order
set pairs [list {top top}]
foreach partition $partitions {
  lappend pairs [list top $partition] [list $partition top]
}
foreach from $partitions {
  foreach to $partitions {
    lappend pairs [list $from $to]
  }
}
puts $crossings [format $row_format crossing side slack_ps startpoint endpoint]
foreach pair $pairs {
  lassign $pair from to
  set crossing [expr {$from eq $to ? "inside $from" : "$from to $to"}]
  foreach {side label} $sides {
    set key [list $from $to $side]
    if {$from in $missing || $to in $missing} {
      puts $crossings [format $row_format $crossing $label "no copy" "" ""]
    } else {
      table_row $crossings $crossing $label [expr {[dict exists $crossing_worst $key] ? [dict get $crossing_worst $key] : {}}]
    }
  }
}
close $crossings

# port groups of every copy
set budgets [open $work/${mode}_$corner.budgets w]
puts $budgets "port budgets in every placed context, $mode mode, $corner corner, [parasitics_note $corner]"
puts $budgets "slack of the worst path through the partition's pins of each port group"
puts $budgets [format $row_format "copy and port group" side slack_ps startpoint endpoint]
dict for {row row_paths} [port_group_paths handoff_problems] {
  if {$row_paths in {"no copy" "no pin"}} {
    puts $budgets [format $row_format $row - $row_paths "" ""]
  } else {
    dict for {label worst} $row_paths {
      table_row $budgets $row $label $worst
    }
  }
}
close $budgets

# Minimum input budgets. Each partition promises its inputs no earlier than
# its constraints' minimum input delay after its reference register's early
# clock. The earliest arrival of either edge is read at the cells that each
# input reaches first inside the copy, and the reference is the copy's
# register nearest its registers' mean clock arrival here, in context.
proc minimum_budgets {level} {
  set channel [open flow/$level/$level.sdc]
  set text [read $channel]
  close $channel
  set budgets {}
  foreach {call ports early} [regexp -all -inline \
      {budget_inputs\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s+\$outside\s+\$\w+\s+(\d+)} $text] {
    dict set budgets $ports $early
  }
  return $budgets
}

proc earliest_arrival {pin} {
  set earliest ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp { clk [v^] } [$path tag]]} {
        set arrival [$path arrival]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
      }
    }
    $paths finish
  }
  return $earliest
}

# The written hand-off constraints do not source the sign-off command's
# clock-arrival procedures, which the flow's constraints do.
source /opt/signoff/sdc.tcl

proc reference_clock {instance} {
  set pins {}
  dict for {clock registers} [::clock_arrival::latencies] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $registers {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend pins [list [lindex [dict values $corners] 0] $pin]
      }
    }
  }
  if {![llength $pins]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { lindex $entry 0 }]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $pins {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0 1]
  set early ""
  dict for {key time} [::clock_arrival::edges [lindex [$nearest vertices] 0] rise min] {
    if {[lindex $key 0] eq "clk"} {
      set early $time
    }
  }
  return [list [get_full_name $nearest] $early]
}

set to_ps [sta::time_sta_ui 1.0]
set minimum [open $work/${mode}_$corner.minimum w]
puts $minimum "minimum input budgets in every placed context, $mode mode, $corner corner, [parasitics_note $corner]"
puts $minimum "earliest arrival at the partition's inputs less its reference register's early clock"
puts $minimum [format "%-10s %-40s %9s %9s %9s  %s" copy ports budget_ps earliest_ps spare_ps "earliest at"]
dict for {level instances} $copies {
  set budgets [minimum_budgets $level]
  if {![dict size $budgets]} {
    lappend handoff_problems "minimum budgets: $level.sdc gives no minimum input delay"
  }
  foreach instance $instances {
    if {$instance in $missing} {
      continue
    }
    lassign [reference_clock $instance] reference reference_time
    if {$reference_time eq ""} {
      lappend handoff_problems "minimum budgets: no clocked register in $instance"
      continue
    }
    dict for {ports budget} $budgets {
      set earliest ""
      set where ""
      foreach pattern $ports {
        foreach port [get_pins -quiet $instance/$pattern] {
          set net [[$port term] net]
          if {$net eq "NULL"} {
            continue
          }
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match $instance/* [get_full_name $load]] || ![$load is_leaf]} {
              continue
            }
            set arrival [earliest_arrival $load]
            if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
              set earliest $arrival
              set where [get_full_name $load]
            }
          }
        }
      }
      if {$earliest eq ""} {
        puts $minimum [format "%-10s %-40s %9d %9s %9s" $instance $ports $budget "no path" ""]
        continue
      }
      set spare [expr {($earliest - $reference_time) * $to_ps - $budget}]
      puts $minimum [format "%-10s %-40s %9d %9.1f %9.1f  %s" $instance $ports $budget \
                       [expr {($earliest - $reference_time) * $to_ps}] $spare $where]
      if {$spare < 0} {
        lappend handoff_problems [format "minimum budgets: %s %s arrives %.1f ps before its budget at %s" \
                                    $instance [lindex $ports 0] [expr {-$spare}] $where]
      }
    }
  }
}
puts $minimum "reference: the copy's register nearest its mean clock arrival, early clock at that register"
close $minimum
