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
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(HEATMAP)" visible true
}
save_image -area $area -width 1200 build/$level/reports/west_row_$::env(STAGE).png
