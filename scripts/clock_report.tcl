source scripts/flat_design.tcl

set work [work_folder clock_report]
set corners {slow fast typical}

if {$no_spef} {
  puts "clock report FAIL: NO_SPEF times ideal clocks, which have no latency"
  exit 1
}

# Each corner is measured in an sta session of its own, since a second corner
# in one session mixes the corners' latencies of the divided clock. The
# typical corner is where the sign-off holds clock slew.
if {![info exists ::env(CORNER)]} {
  set results {}
  set failed 0
  set table [open $work/clock_report.txt w]
  foreach corner $corners {
    set log $work/$corner.log
    file delete $work/$corner.txt
    lassign [run_session [info script] $log [list CORNER=$corner]] status text
    if {![regexp -line "^clock $corner: (PASS|FAIL), (.*)$" $text line verdict summary]} {
      set line "clock $corner: FAIL, no result (see $log)"
      set verdict FAIL
    }
    if {[file exists $work/$corner.txt]} {
      set channel [open $work/$corner.txt]
      set lines [read $channel]
      close $channel
      puts $table $lines
      puts -nonewline $lines
    }
    puts "$line\n"
    if {$status == 0 && $verdict eq "PASS"} {
      lappend results "$corner $summary"
    } else {
      incr failed
    }
  }
  close $table
  set parasitics [parasitics_note $corners]
  if {$failed} {
    puts "clock report FAIL: $failed of [llength $corners] corners failed $parasitics, table $work/clock_report.txt"
    exit 1
  }
  puts "clock report PASS: $parasitics, [join $results {; }], table $work/clock_report.txt"
  exit 0
}

set corner $::env(CORNER)
set name "clock $corner"
read_flat_design $name $corner func

# The sign-off holds clock pins outside macros to 60 ps of slew at the
# typical corner.
set signoff_slew 60.0
set problems {}

# slew_limit PIN: the Liberty or SDC slew limit of a pin as the timer's slew
# check of its net gives it, kept for each cell and pin name. A port has no
# limit of its own and takes the smallest on its net.
set limits {}
proc slew_limit {pin} {
  set port [$pin is_top_level_port]
  set key [expr {$port ? [get_full_name $pin] : "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"}]
  if {![dict exists $::limits $key]} {
    set net [expr {$port ? [[$pin term] net] : [$pin net]}]
    set limit ""
    set others {}
    if {$net ne "NULL"} {
      sta::redirect_string_begin
      report_check_types -max_slew -net $net -max_count 100000
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        lassign [regexp -all -inline {\S+} $line] name value
        if {![string is double -strict $value]} {
          continue
        } elseif {$name eq [get_full_name $pin]} {
          set limit $value
        } else {
          lappend others $value
        }
      }
    }
    if {$limit eq "" && $port && [llength $others]} {
      set limit [tcl::mathfunc::min {*}$others]
    } elseif {$limit eq "" && !$port} {
      set limit [library_slew_limit $pin]
    }
    dict set ::limits $key $limit
  }
  return [dict get $::limits $key]
}

# The timer applies no limit at the SRAM clock pins, whose Liberty gives only
# a library default_max_transition, so the default is read from the file.
proc library_slew_limit {pin} {
  set file [get_property [get_property [get_lib_cells -of_objects [$pin instance]] library] filename]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]
      || ![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    return ""
  }
  return [sta::time_sta_ui [expr {$limit * ($unit eq "ns" ? 1e-9 : 1e-12)}]]
}

# clock_fanin PIN: the pin that brings the clock to PIN, or "" at the source
proc clock_fanin {pin} {
  set from ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[sta::is_clock [$edge from_pin]]} {
      set from [$edge from_pin]
      break
    }
  }
  $edges finish
  return $from
}

# clock_source PIN: the first clock gate on the way back from a sink to the
# clock port, or the driver of its net where there is none
proc clock_source {pin} {
  set driver [clock_fanin $pin]
  set from $driver
  while {$from ne ""} {
    if {![$from is_top_level_port] && [string match ICG* [get_property [$from instance] ref_name]]} {
      return "clock gate [get_full_name [$from instance]]"
    }
    set from [clock_fanin $from]
  }
  return "[expr {$driver eq "" ? "no driver" : [get_full_name $driver]}], no clock gate"
}

# Sinks by clock and group: the top's own registers, each partition's
# registers, and the SRAM clock pins of each bank. Their arrivals are those
# that the port budgets count from, as the sign-off's SDC procedures take them.
set to_ps [sta::time_sta_ui 1.0]
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin times} $pins {
    set path [get_full_name $pin]
    set group top
    regexp {^(u_bank\d|u_corr)/} $path -> group
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      append group " sram"
    }
    set arrival [expr {[lindex $times 1] * $to_ps}]
    dict update sinks $clock groups {
      dict lappend groups $group [list $arrival [get_property $pin slew_max] [slew_limit $pin] $path $pin]
    }
  }
}
set port [sta::get_port_pin [get_ports axi_clk_out]]
set forwarded [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise]
if {[dict exists $forwarded axi_clk_out]} {
  set arrival [expr {[lindex [dict get $forwarded axi_clk_out] 1] * $to_ps}]
  dict set sinks axi_clk_out port [list [list $arrival [get_property $port slew_max] [slew_limit $port] axi_clk_out $port]]
}

# count, arrivals, skew and the worst slew against its limit of some sinks
proc summary {entries} {
  set arrivals [lmap entry $entries { lindex $entry 0 }]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set limit ""
  set over 0
  foreach entry $entries {
    lassign $entry arrival slew bound
    if {$bound eq ""} {
      set worst $entry
      set limit ""
      break
    }
    set limit [expr {$limit eq "" ? $bound : min($limit, $bound)}]
    incr over [expr {$slew > $bound}]
  }
  return [list [llength $entries] $least $mean $most [expr {$most - $least}] \
            [lindex $worst 1] $limit [lindex $worst 3] $over]
}

set expected {
  clk {top u_bank0 u_bank1 u_bank2 u_bank3 u_corr {u_bank0 sram} {u_bank1 sram} {u_bank2 sram} {u_bank3 sram}}
  axi_clk {top}
  axi_clk_out {port}
}
set out [open $work/$corner.txt w]
puts $out "clock report, $corner corner, [parasitics_note $corner]"
puts $out [format "%-12s %-13s %6s %8s %8s %8s %8s %8s %8s  %s" \
             clock sinks count min_ps mean_ps max_ps skew_ps slew_ps limit_ps "worst slew at"]
dict for {clock groups} $expected {
  set all {}
  foreach group $groups {
    if {![dict exists $sinks $clock $group]} {
      lappend problems "no sink of $clock in $group"
      continue
    }
    set entries [dict get $sinks $clock $group]
    lappend all {*}$entries
    lassign [summary $entries] count least mean most skew slew limit pin over
    if {$limit eq ""} {
      lappend problems "no slew limit at $pin"
      set limit -
    } elseif {$over} {
      lappend problems [format "%d clock pins of %s in %s over the slew limit, worst %.1f ps against %.1f ps at %s" \
                          $over $clock $group $slew $limit $pin]
    }
    puts $out [format "%-12s %-13s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s  %s" $clock $group $count \
                 $least $mean $most $skew $slew [expr {$limit eq "-" ? "-" : [format %.1f $limit]}] $pin]
  }
  if {[llength $groups] > 1 && [llength $all]} {
    lassign [summary $all] count least mean most skew
    puts $out [format "%-12s %-13s %6d %8.1f %8.1f %8.1f %8.1f" $clock all $count $least $mean $most $skew]
  }
}
dict for {clock groups} $sinks {
  dict for {group entries} $groups {
    if {![dict exists $expected $clock] || $group ni [dict get $expected $clock]} {
      lappend problems "[llength $entries] sinks of $clock in $group outside the table"
    }
  }
}
puts $out "arrival: mean of the early and late arrival of the active edge, from 0 at the clk port"
puts $out "skew: latest less earliest arrival over every sink of the group, whether or not they exchange data"

# The AXI4-Lite ports are timed against axi_clk_out at the pin, with the
# budgets of the constraints. A later axi_clk_out takes time from the input
# paths' setup and the output paths' hold and gives it to the others, so the
# difference may move by the slack of each until one reaches zero.
proc forwarded_window {difference} {
  set inputs [get_ports -filter "direction == input" s_axi_*]
  set outputs [get_ports -filter "direction == output" s_axi_*]
  set slacks {}
  foreach {side key ports} [list max input_setup $inputs min input_hold $inputs] {
    set path [lindex [find_timing_paths -from $ports -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      return {"" ""}
    }
    dict set slacks $key [get_property $path slack]
  }
  foreach {side key ports} [list max output_setup $outputs min output_hold $outputs] {
    set path [lindex [find_timing_paths -to $ports -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      return {"" ""}
    }
    dict set slacks $key [get_property $path slack]
  }
  dict with slacks {
    return [list [expr {$difference - min($input_hold, $output_setup)}] \
              [expr {$difference + min($input_setup, $output_hold)}]]
  }
}

# forwarded clock against the AXI registers
set difference ""
if {[dict exists $sinks axi_clk_out port] && [dict exists $sinks axi_clk top]} {
  set arrival [lindex [dict get $sinks axi_clk_out port] 0 0]
  set mean [lindex [summary [dict get $sinks axi_clk top]] 2]
  set difference [expr {$arrival - $mean}]
  lassign [forwarded_window $difference] lower upper
  if {$lower eq ""} {
    lappend problems "no AXI port path to bound the forwarded clock"
  } else {
    puts $out [format "forwarded clock: axi_clk_out at %.1f ps, AXI registers' mean %.1f ps, difference %+.1f ps, window %+.1f to %+.1f ps" \
                 $arrival $mean $difference $lower $upper]
    if {$difference < $lower || $difference > $upper} {
      lappend problems [format "axi_clk_out %+.1f ps from the AXI registers' mean, outside %+.1f to %+.1f ps" \
                          $difference $lower $upper]
    }
  }
} else {
  lappend problems "no forwarded clock or no AXI register to compare"
}

# sign-off's clock slew limit, registers outside macros at the typical corner
if {$corner eq "typical"} {
  set registers {}
  dict for {clock groups} $sinks {
    dict for {group entries} $groups {
      if {![string match {*sram} $group] && $group ne "port"} {
        lappend registers {*}$entries
      }
    }
  }
  set over 0
  foreach entry $registers {
    incr over [expr {[lindex $entry 1] > $signoff_slew}]
  }
  set worst [lindex [lsort -real -decreasing -index 1 $registers] 0]
  puts $out [format "sign-off clock slew limit %.0f ps at typical: worst %.1f ps at %s, %d of %d register clock pins over" \
               $signoff_slew [lindex $worst 1] [lindex $worst 3] $over [llength $registers]]
  if {$over} {
    lappend problems [format "%d register clock pins over the sign-off's %.0f ps, worst %.1f ps at %s" \
                        $over $signoff_slew [lindex $worst 1] [lindex $worst 3]]
  }
}

# earliest and latest sink of each group
set report [open $work/$corner.rpt w]
dict for {clock groups} $sinks {
  dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    foreach {side entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
      puts $report [format "%-12s %-13s %-8s %8.1f ps  %s" $clock $group $side [lindex $entry 0] [lindex $entry 3]]
    }
  }
}

# The partitions' timing views are measured at a clock transition between
# view_clock_slew's least and most. Each partition's clock port is read at
# the cells that it drives inside the partition, a little after the pin.
source flow/lib/views.tcl
set view_least [dict get $view_clock_slew min]
set view_most [dict get $view_clock_slew max]
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_corr} {
  set port [get_pins -quiet $instance/clk]
  set loads {}
  if {[llength $port] && [[$port term] net] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects [[$port term] net] -filter "direction == input"] {
      if {[$pin is_leaf]} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    lappend problems "no cell on the clock port of $instance"
    continue
  }
  set least ""
  set most ""
  foreach pin $loads {
    foreach side {min max} {
      set slew [get_property $pin slew_$side]
      set least [expr {$least eq "" ? $slew : min($least, $slew)}]
      set most [expr {$most eq "" ? $slew : max($most, $slew)}]
    }
  }
  puts $out [format "clock port of %-8s transition %.1f to %.1f ps, views measured at %s to %s ps" \
               $instance $least $most $view_least $view_most]
  if {$least < $view_least || $most > $view_most} {
    lappend problems [format "the clock port of %s sees %.1f to %.1f ps, outside the views' %s to %s ps" \
                        $instance $least $most $view_least $view_most]
  }
}

# The top's flip-flops alone, without its clock gates and the divider, by the
# clock leaf that drives them: the skew behind each scan link and register
# path of the top's own.
set leaves {}
dict for {clock groups} $sinks {
  if {![dict exists $groups top]} {
    continue
  }
  foreach entry [dict get $groups top] {
    set pin [lindex $entry 4]
    set cell [get_property [$pin instance] ref_name]
    if {![string match {*DFF*} $cell] && ![string match {SDF*} $cell]
        || [lindex $entry 3] eq "u_clocks.div_q_reg/CLK"} {
      continue
    }
    dict lappend leaves [get_full_name [clock_fanin $pin]] [lindex $entry 0]
  }
}
set flops [concat {*}[dict values $leaves]]
set spreads {}
puts $report [format "\n%-44s %6s %8s %8s %8s" "top flip-flops by clock leaf" count min_ps max_ps skew_ps]
foreach leaf [lsort [dict keys $leaves]] {
  set arrivals [dict get $leaves $leaf]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  lappend spreads [list [expr {$most - $least}] $leaf]
  puts $report [format "%-44s %6d %8.1f %8.1f %8.1f" $leaf [llength $arrivals] $least $most [expr {$most - $least}]]
}
if {[llength $flops]} {
  set sorted [lsort -real -index 0 $spreads]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}] 0]
  puts $out [format "top flip-flops: %d on %d clock leaves, %.1f to %.1f ps (skew %.1f ps); skew within a leaf median %.1f ps, worst %.1f ps at %s" \
               [llength $flops] [llength $spreads] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
               [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] \
               $middle [lindex $sorted end 0] [lindex $sorted end 1]]
} else {
  lappend problems "no flip-flop of the top's own"
}

# each SRAM clock pin and what clocks it
puts $report [format "\n%-36s %10s %8s  %s" "sram clock pin" arrival_ps slew_ps "clocked from"]
set macros 0
set gated 0
dict for {group entries} [expr {[dict exists $sinks clk] ? [dict get $sinks clk] : {}}] {
  if {[string match {* sram} $group]} {
    foreach entry [lsort -index 3 $entries] {
      lassign $entry arrival slew limit path pin
      set source [clock_source $pin]
      puts $report [format "%-36s %10.1f %8.1f  %s" $path $arrival $slew $source]
      incr macros
      incr gated [string match {clock gate *} $source]
    }
  }
}
puts $out "sram clock pins behind a clock gate: $gated of $macros (see $work/$corner.rpt)"
close $out

# A sink whose clock net has no parasitics, at a level that was extracted,
# means a SPEF that does not belong to the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report $annotation
close $report
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
}
set skipped [unextracted $corner]
dict for {clock groups} $sinks {
  dict for {group entries} $groups {
    set level [expr {[string match u_bank* $group] ? "sig_bank" : $group eq "u_corr" ? "correlator" : "mus_top"}]
    if {$level in $skipped} {
      continue
    }
    set bare 0
    foreach entry $entries {
      set driver [clock_fanin [lindex $entry 4]]
      incr bare [expr {$driver ne "" && [dict exists $unannotated [get_full_name $driver]]}]
    }
    if {$bare} {
      lappend problems "$bare clock pins of $clock in $group on nets without parasitics"
    }
  }
}

if {[llength $problems]} {
  puts "$name: FAIL, [join $problems {; }]"
  exit 1
}
set entries {}
dict for {clock groups} $sinks {
  lappend entries {*}[concat {*}[dict values $groups]]
}
set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
puts [format "%s: PASS, forwarded clock %+.1f ps, worst clock slew %.1f ps at %s" \
        $name $difference [lindex $worst 1] [lindex $worst 3]]
exit 0
