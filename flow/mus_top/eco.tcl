source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# Hold on the routed top at the fast corner alone, with the partitions' fast
# views and the extracted parasitics (flow/eco_extract.tcl), in shift and
# functional mode: the flow's hold stages saw placement estimates, and
# sign-off found a few endpoints up to 5 ps short after routing (top-run1).
# One corner a session, since with two the divided clock takes the slow
# latency up to its divider at the fast corner too.
set corner fast
open_backend_stage $level route 0 [list $corner]
read_partition_views $corner
set clock_tree_built 1
set_level_layers $top_layer
free_hold_buffers

read_spef -corner $corner build/$level/route.spef

# Register clock pins over limit_ps of slew at the session's corner leave
# their leaf for a clock buffer of their own, placed at their centre and
# driven from the leaf buffer's input. A register that placement put beside
# its port stood 25 um from the rest of its leaf: 58.5 ps at FF and 60.25 ps
# at TT (top-signoff-1, limit 60), while no other register clock pin of the
# top read over 32 ps at FF. Returns the nets whose pins changed.
proc split_slow_clock_sinks {limit_ps corner} {
  set block [ord::get_db_block]
  set changed {}
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![[[$iterm getInst] getMaster] isSequential] ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set values [regexp -all -inline {:([\d.]+)} [sta::redirect_string_end]]
    if {![llength $values]} {
      error "no slew read for [get_full_name $pin]"
    }
    set worst [tcl::mathfunc::max {*}[lmap {match value} $values { set value }]]
    if {$worst > $limit_ps} {
      dict lappend slow [$net getName] $iterm
      puts "clock pin [get_full_name $pin]: [format %.1f $worst] ps at $corner"
    }
  }
  dict for {name iterms} $slow {
    set net [$block findNet $name]
    set leaf [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      puts "clock leaf $name: driven by [$leaf getName], not a buffer, left as it is"
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_near]
    set new_net [odb::dbNet_create $block ${name}_near]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $new_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    $copy setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    puts "clock leaf $name: [llength $iterms] pins moved to [$copy getName]"
    lappend changed $net $new_net $input
  }
  return $changed
}

# Nets whose routed load comes within 10% of their driver's capacitance
# limit take a buffer beside the driving pin, which then drives only that
# buffer: _09559_/Y saw 23.56 fF against 23.04 at sign-off (top-signoff-1)
# after routing, and its neighbours 22.5 and 20.3 fF. Returns the count.
proc buffer_heavy_nets {buffer} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 200 -verbose
  set text [sta::redirect_string_end]
  set count 0
  foreach {match pin limit load} [regexp -all -inline \
      {Pin (\S+) [\^v]\s+max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $text] {
    if {$load < 0.9 * $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin]]]
    lassign [pin_centre $iterm] x y
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell $buffer \
      -buffer_name cap_buffer_$count -net_name cap_net_$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "$pin: $load fF of $limit, buffered by cap_buffer_$count"
    incr count
  }
  return $count
}

set before [instance_masters]
global_route -start_incremental
set SIGNOFF_MODE func
read_sdc flow/$level/$level.sdc
read_spef -corner $corner build/$level/route.spef
set changed [split_slow_clock_sinks 45 $corner]
puts "[buffer_heavy_nets BUFx4_ASAP7_75t_R] heavy nets buffered"
foreach mode {shift func} {
  set SIGNOFF_MODE $mode
  read_sdc flow/$level/$level.sdc
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
}
close_routed_change $level $top_layer eco $before $changed
