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

# Detailed routing of an engineering change. Where the router stops on a pin
# without an access point (DRT-1231), often on a net that the change did not
# touch, the nets of that pin's cell lose their wires too and the route
# starts again, up to the given number of times.
proc route_change {level top_layer iterations retries} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc build/$level/reports/eco.drc -droute_end_iter $iterations -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == $retries} {
      error "detailed route of the change failed: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "no access point at $pin: [$net getName] is routed again"
        }
      }
    }
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  }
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
