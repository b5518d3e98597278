# deliberate test bug: the output of the bank's lowest-numbered hold buffer is disconnected, so its chain has no load.
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/sig_bank/grt.odb"}]
set block [ord::get_db_block]
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
set inst [$block findInst hold[lindex [lsort -integer $numbers] 0]]
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
    puts "[$inst getName]/[[$iterm getMTerm] getName] leaves [[$iterm getNet] getName]"
    $iterm disconnect
  }
}

set damaged [expr {[info exists ::env(DAMAGED)] ? $::env(DAMAGED) : "build/check/sig_bank_hold_buffers.odb"}]
file mkdir [file dirname $damaged]
write_db $damaged
