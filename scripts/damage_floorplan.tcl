# A copy of the placed bank with its PF macro rotated and wr_valid moved to
# the west edge, which scripts/check_floorplan.tcl must refuse.
read_db build/sig_bank/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

set bpin [lindex [[$block findBTerm wr_valid] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm wr_valid]]
$bpin setPlacementStatus PLACED
set y [expr {[[$block getDieArea] dy] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 $y 24 [expr {$y + 24}]

file mkdir build/check
write_db build/check/sig_bank_damaged.odb
