# deliberate test bug: the VDD straps on M7 over the west half of the correlator are removed.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set path [expr {[info exists ::env(ODB_mus_top)] ? $::env(ODB_mus_top) : "build/mus_top/$stage.odb"}]

set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set box [[$block findInst u_corr] getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"
        && [$wire xMax] > [$box xMin] && [$wire xMin] < $middle} {
      odb::dbSBox_destroy $wire
    }
  }
}
odb::write_db $db $path
