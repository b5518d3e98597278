source flow/mus_top/setup.tcl
read_db build/$level/$::env(STAGE).odb

# the west end of the crossbar row: between the partitions' facing edges,
# from the die's west edge to 70 um in
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set low [$die yMin]
set high [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set low [expr {max($low, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set high [expr {min($high, [$box yMin])}]
  }
}
set margin [ord::microns_to_dbu 4]
set area [lmap value [list [$die xMin] [expr {$low - $margin}] [ord::microns_to_dbu 70] [expr {$high + $margin}]] {
  ord::dbu_to_microns $value
}]
# cell density of the window within the core, fill and taps left out
set core [$block getCoreArea]
lassign [lmap value $area { ord::microns_to_dbu $value }] x0 y0 x1 y1
set x0 [expr {max($x0, [$core xMin])}]
set y0 [expr {max($y0, [$core yMin])}]
set y1 [expr {min($y1, [$core yMax])}]
set used 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
}
set density [format "west row at %s: %d cells, %.1f%% of %.0f um2" $::env(STAGE) $count \
               [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}] \
               [expr {($x1 - $x0) * ($y1 - $y0) / pow([$block getDbUnitsPerMicron], 2)}]]
puts $density
set channel [open build/$level/reports/west_row_$::env(STAGE).density w]
puts $channel $density
close $channel

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(HEATMAP)" visible true
}
save_image -area $area -width 1200 build/$level/reports/west_row_$::env(STAGE).png
