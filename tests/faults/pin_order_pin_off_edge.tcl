# deliberate test bug: the bank's rd_valid pin is moved 1 um into the die, off its south edge.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set path [expr {[info exists ::env(DB_sig_bank)] ? $::env(DB_sig_bank) : "build/sig_bank/$stage.odb"}]
set damaged [expr {[info exists ::env(DAMAGED)] ? $::env(DAMAGED) : "build/check/sig_bank_pin_order.odb"}]

set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set bterm [$block findBTerm rd_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$block getDbUnitsPerMicron]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
$bpin setPlacementStatus PLACED
odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]

file mkdir [file dirname $damaged]
odb::write_db $db $damaged
