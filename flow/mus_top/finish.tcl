source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/route.tcl
open_top_stage eco_skew 1

# The last routed change can end with markers at the crowded west end of the
# row (152 in dev-1). The nets near them lose their wires and are routed
# again, in up to three rounds.
set report build/$level/reports/eco.drc
if {[file mtime $report] < [file mtime build/$level/eco_ports.odb]} {
  error "$report is older than the last routed change"
}
for {set round 1} {$round <= 3} {incr round} {
  set nets [nets_near_markers $report 0.5]
  if {![llength $nets]} {
    break
  }
  puts "round $round: rerouting [llength $nets] nets near the markers of the last change"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_finish.rpt
  set_level_layers $top_layer
  detailed_route -output_drc $report -droute_end_iter 15 -verbose 1
}

# A grid via whose M6 enclosure ends flush with one side of the M6 strap
# that holds it, and not with the opposite side, leaves a vertex inside the
# strap's edge, which the deck reads as a bend (M6.AUX.3: 2 markers in top-signoff-1, where an M5 strap begins
# inside an M6 strap). Such a via goes; the M5 strap keeps its vias at the
# other M6 straps that it crosses.
proc remove_flush_grid_vias {layer} {
  set removed 0
  foreach name {VDD VSS} {
    set straps {}
    set vias {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq $layer} {
            lappend straps [sbox_rect $sbox]
          }
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend vias [list $sbox [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                       [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]]
          }
        }
      }
    }
    foreach entry $vias {
      lassign $entry sbox rect
      lassign $rect ax0 ay0 ax1 ay1
      foreach strap $straps {
        lassign $strap bx0 by0 bx1 by1
        if {$ax0 < $bx0 || $ax1 > $bx1 || $ay0 < $by0 || $ay1 > $by1} {
          continue
        }
        # flush with one side, where a via that spans the strap's whole
        # width or reaches its corners leaves no vertex
        set full_x [expr {$ax0 == $bx0 && $ax1 == $bx1}]
        set full_y [expr {$ay0 == $by0 && $ay1 == $by1}]
        set one_x [expr {($ax0 == $bx0) != ($ax1 == $bx1)}]
        set one_y [expr {($ay0 == $by0) != ($ay1 == $by1)}]
        if {($one_y && !$full_x) || ($one_x && !$full_y)} {
          puts "$name [via_name $sbox] at ([um [lindex [$sbox getViaXY] 0]], [um [lindex [$sbox getViaXY] 1]])\
            flush with a $layer strap's side, removed"
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  puts "flush grid vias removed: $removed"
  return $removed
}
remove_flush_grid_vias M6

fill_rows
save_final $level
write_sdc -no_timestamp build/$level/final.sdc

# figures on extracted parasitics, without the filler
remove_fillers
free_scan_enable
extract_routed
report_top_latency build/$level/reports/final.latency
report_stage $level final
