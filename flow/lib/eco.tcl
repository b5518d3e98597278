# Engineering change on a routed level: edits that touch few nets, then an
# incremental global route and a detailed route of those nets alone.

# Slow, typical and fast corners in one session: the typical corner judges
# clock-pin slew as sign-off does, the other two setup and hold.
proc read_eco_libraries {} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow typical fast
  foreach corner {slow typical fast} {
    foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $::sram_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Router markers of a DRC report as boxes in dbu, each grown by margin um.
proc marker_boxes {report margin} {
  set boxes {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                  [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        ord::microns_to_dbu $value
      }]
    }
  }
  close $in
  return $boxes
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1}]
}

proc sbox_rect {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

proc via_name {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getName]
}

# The grid's via stacks from M2 up to M5 that stand within margin um of a
# router marker are taken out, where the M2 rail under each keeps another
# stack. In a crowded channel each stack closes two M3 and M4 tracks; a
# rail segment of a few microns is fed well enough by one stack.
proc thin_grid_stacks_near_markers {report margin} {
  set markers [marker_boxes $report $margin]
  set removed 0
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [via_name $sbox]
          if {[regexp {^VIA(23|34|45)_} $via]} {
            set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            dict lappend stacks $centre $sbox
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
          lappend rails [sbox_rect $sbox]
        }
      }
    }
    # stacks on each rail, and those near a marker
    set on_rail {}
    dict for {centre vias} $stacks {
      lassign $centre x y
      foreach rail $rails {
        if {[boxes_meet $rail [list $x $y $x $y]]} {
          dict lappend on_rail $rail $centre
          break
        }
      }
    }
    dict for {rail centres} $on_rail {
      set kept [llength $centres]
      foreach centre $centres {
        lassign $centre x y
        set near 0
        foreach marker $markers {
          if {[boxes_meet $marker [list $x $y $x $y]]} {
            set near 1
            break
          }
        }
        if {!$near || $kept < 2} {
          continue
        }
        foreach sbox [dict get $stacks $centre] {
          odb::dbSBox_destroy $sbox
        }
        incr kept -1
        incr removed
        puts "grid stack of $name taken out at ([um $x], [um $y]), $kept left on its rail"
      }
    }
  }
  return $removed
}

# The worst slew at one corner, in ps, over the register and macro clock
# pins that a net drives, as report_slews gives them, and the number of
# those pins that it gives none for. Clock gates and tree cells are left
# out, as sign-off judges the registers' clock pins.
proc net_sink_slew_ps {net corner} {
  set worst 0.0
  set unread 0
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "clock net [$net getName] not found in the timer"
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {!([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {:([\d.]+)} $text]
    if {![llength $values]} {
      incr unread
    }
    foreach {match value} $values {
      set worst [expr {max($worst, $value)}]
    }
  }
  return [list $worst $unread]
}

# Clock leaf nets with a sink over the slew limit at the typical corner are
# split: the sinks farther from the leaf buffer move to a copy of it,
# driven from the same net and placed at their centre. Returns the nets
# whose pins changed.
proc split_slow_clock_leaves {limit_ps} {
  set block [ord::get_db_block]
  set changed {}
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match "BUF*" [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [net_sink_slew_ps $net typical] worst unread
    if {$unread} {
      puts "clock net [$net getName]: no slew read for $unread of its pins"
    }
    if {$worst <= $limit_ps} {
      continue
    }
    # sinks by distance from the buffer; the far half, by count, moves
    lassign [$buffer getLocation] bx by
    set ranked [lsort -real -index 0 [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {hypot($x - $bx, $y - $by)}] $iterm
    }]]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0
    set sy 0
    foreach entry $far {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set input [[$buffer findITerm A] getNet]
    set name [$buffer getName]_split
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set new_net [odb::dbNet_create $block [$net getName]_split]
    $new_net setSigType CLOCK
    $new_net setNonDefaultRule [$net getNonDefaultRule]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $new_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $new_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    puts "clock leaf [$net getName]: worst sink slew [format %.1f $worst] ps at TT,\
      [llength $far] of [llength $sinks] sinks moved to $name at ([um $cx], [um $cy])"
    lappend changed $net $new_net $input
  }
  return $changed
}

# Cells that stood before the change stay where they are: only the new and
# resized cells are legalised.
proc place_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $inst] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

# Nets with a pin on a new or resized cell.
proc nets_of_changed_cells {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The touched nets lose their wires and are routed again, alone, on new
# guides (route_change of flow/lib/eco_neighbours.tcl).
proc reroute_nets {level top_layer nets iterations} {
  set nets [lsort -unique [lmap net $nets {
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set net
  }]]
  puts "rerouting [llength $nets] nets"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_level_layers $top_layer
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  route_change $level $top_layer $iterations
}
