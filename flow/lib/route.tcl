# Signal nets with a marker of the last detailed route, or with a pin on a
# cell within margin um of one.
proc nets_near_markers {report margin} {
  set block [ord::get_db_block]
  set boxes {}
  set names {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                  [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        ord::microns_to_dbu $value
      }]
    }
  }
  close $in
  set nets [lmap name [lsort -unique $names] { $block findNet $name }]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        break
      }
    }
  }
  return [lsort -unique [lmap net $nets {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    set net
  }]]
}

# The last markers of a detailed route often sit where a via stack of the
# grid narrows a crowded channel, and outlast dozens of full iterations. The
# nets there lose their wires and are routed again in a few iterations, in
# up to the given number of rounds.
proc reroute_near_markers {level top_layer margin iterations rounds} {
  set report build/$level/reports/route.drc
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [nets_near_markers $report $margin]
    if {![llength $nets]} {
      return
    }
    puts "round $round: rerouting [llength $nets] nets near the markers"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    set_level_layers $top_layer
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}
