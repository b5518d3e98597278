# deliberate test bug: every cell of the bank becomes SLVT, and the correlator loses every eighth cell.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

proc database {level} {
  set variable ODB_$level
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$::stage.odb"}]
}

set db [odb::dbDatabase_create]
odb::read_db $db [database sig_bank]
foreach inst [[[$db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set slvt [$db findMaster [string range $name 0 end-1]SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
odb::write_db $db [database sig_bank]

set db [odb::dbDatabase_create]
odb::read_db $db [database correlator]
set count 0
foreach inst [[[$db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 8 == 0} {
    odb::dbInst_destroy $inst
  }
}
odb::write_db $db [database correlator]
