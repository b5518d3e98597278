# Engineering change: the nets around new cells (with flow/lib/eco.tcl).

# Nets of the cells within margin um of a new or resized cell: a new cell
# can take the access points of its neighbours' pins, and the detailed
# router then stops on them (DRT-1231) unless their nets are routed again.
proc nets_beside_changed_cells {before margin} {
  set grow [ord::microns_to_dbu $margin]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                     [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $boxes {
      if {[boxes_meet $rect $other]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return $nets
}

# New and resized cells keep a site free on either side when they are
# legalised, so that no standing cell gets a new neighbour: a new neighbour
# can leave a pin without an access point, and the detailed router then
# stops on it (DRT-1231).
proc pad_changed_cells {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
  return [llength $names]
}

# Detailed routing of an engineering change. The router can stop on a pin
# without an access point (DRT-1231), often of a cell that the change did not
# touch, and the session then holds no wires at all: a route started again in
# it routes the whole level from nothing. The pin is added to
# build/LEVEL/reports/no_access.pins and the stage fails, and make runs the
# stage again (run_change), which moves the cells of the listed pins aside
# before its route: routing their nets again alone met the same pin.
proc route_change {level top_layer iterations} {
  set block [ord::get_db_block]
  set list build/$level/reports/no_access.pins
  set moves {}
  if {[file exists $list]} {
    set in [open $list]
    foreach pin [split [string trim [read $in]] \n] {
      if {$pin eq ""} {
        continue
      }
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $pin in $list"
      }
      dict incr moves $inst
    }
    close $in
  }
  if {[dict size $moves]} {
    global_route -start_incremental
    dict for {inst count} $moves {
      move_cells_aside [list $inst] $count
    }
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  }

  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc build/$level/reports/eco.drc -droute_end_iter $iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error "detailed route of the change failed: $message"
  }
  set out [open $list a]
  foreach {match pin} $pins {
    puts $out $pin
  }
  close $out
  error "no access point at [lmap {match pin} $pins {set pin}], listed in $list for the next run"
}

# Cells moved by distance sites, to the right on odd calls and to the left on
# even ones, then legalised among standing cells held in place. Their nets
# lose their wires.
proc move_cells_aside {cells distance} {
  set names {}
  foreach inst $cells {
    set width [[[$inst getMaster] getSite] getWidth]
    set shift [expr {($distance % 2 ? 1 : -1) * 2 * $distance * $width}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus PLACED
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts "no access point at [$inst getName]: moved to ([um $x], [um $y])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# The close of a routed change: new and moved cells placed, the wires of
# their nets, of their neighbours and of the given nets taken up, routed
# again, and the stage saved.
proc close_routed_change {level top_layer stage before nets} {
  puts "[pad_changed_cells $before] new cells padded by a site"
  place_new_cells $before
  set nets [lsort -unique [concat $nets [nets_of_changed_cells $before] [nets_beside_changed_cells $before 0.5]]]
  puts "rerouting [llength $nets] nets"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_$stage.rpt
  route_change $level $top_layer 15
  save_stage $level $stage
}

# The M3 and M4 pads of the grid's via stacks that an engineering change took
# out stay behind as loose shapes (flow/lib/eco.tcl removed the vias alone):
# each supply pad under 0.2 um on a side that no M2-M3, M3-M4 or M4-M5 via
# of its net touches goes.
proc remove_loose_grid_pads {} {
  set limit [ord::microns_to_dbu 0.2]
  set removed 0
  foreach name {VDD VSS} {
    set vias {}
    set pads {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          if {[regexp {^VIA(23|34|45)_} [via_name $sbox]]} {
            lappend vias [sbox_rect $sbox]
          }
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4} &&
                  [$sbox getDX] < $limit && [$sbox getDY] < $limit} {
          lappend pads $sbox
        }
      }
    }
    foreach pad $pads {
      set rect [sbox_rect $pad]
      set touched 0
      foreach via $vias {
        if {[boxes_meet $rect $via]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        odb::dbSBox_destroy $pad
        incr removed
      }
    }
  }
  puts "loose grid pads removed: $removed"
  return $removed
}

# The centre of a cell pin's shapes, in dbu.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock leaf split earlier (split_slow_clock_leaves) is split again about
# the load's centre in x, a macro clock pin counting as 50 register clock pins
# (25 fF against about 0.5 fF): the sinks beyond that centre, seen from the
# first buffer, go to the second buffer, which moves to their centre. The
# first split took the farthest half by distance, which lay on both sides.
# Returns the nets whose pins changed; the second buffer leaves the list of
# standing cells, so that it is legalised again.
proc resplit_clock_leaves_by_side {before_name} {
  upvar $before_name before
  set block [ord::get_db_block]
  set changed {}
  foreach copy [$block getInsts] {
    if {![string match *_split [$copy getName]]} {
      continue
    }
    set first [$block findInst [string range [$copy getName] 0 end-6]]
    if {$first eq "NULL"} {
      continue
    }
    set net [[$first findITerm Y] getNet]
    set copy_net [[$copy findITerm Y] getNet]
    set sinks [lmap iterm [concat [$net getITerms] [$copy_net getITerms]] {
      if {[$iterm isOutputSignal]} { continue }
      set iterm
    }]
    lassign [$first getLocation] fx fy
    set sum 0.0
    set weights 0.0
    foreach iterm $sinks {
      lassign [pin_centre $iterm] x y
      set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 50.0 : 1.0}]
      set sum [expr {$sum + $weight * $x}]
      set weights [expr {$weights + $weight}]
    }
    set centre [expr {$sum / $weights}]
    set east [expr {$centre > $fx}]
    set fx $centre
    set moved {}
    foreach iterm $sinks {
      lassign [pin_centre $iterm] x y
      set target [expr {($x > $fx) == $east ? $copy_net : $net}]
      if {$target eq $copy_net} {
        lappend moved $iterm
      }
      if {[$iterm getNet] ne $target} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    set sx 0
    set sy 0
    foreach iterm $moved {
      lassign [pin_centre $iterm] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $moved]}]
    set cy [expr {$sy / [llength $moved]}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    dict unset before $copy
    puts "clock leaf [$net getName]: [llength $moved] of [llength $sinks] sinks on the\
      [expr {$east ? "east" : "west"}] side moved to [$copy getName] at ([um $cx], [um $cy])"
    lappend changed $net $copy_net [[$copy findITerm A] getNet]
  }
  return $changed
}
