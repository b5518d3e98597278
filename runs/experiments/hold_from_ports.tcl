# Experiments min-budget-1 and min-budget-2 (runs/runs.rst, section Minimum
# input budgets): counts a level's hold buffers (instances named hold*) and
# those that stand in chains from its input ports, by port group.
#   LEVEL=sig_bank DB=build/sig_bank/grt.odb openroad -exit -no_init runs/experiments/hold_from_ports.tcl
set level $::env(LEVEL)
if {![file exists $::env(DB)]} {
  error "no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]
set total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr total
  }
}
set on_ports 0
set per_group {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name eq "clk"} {
    continue
  }
  # follow hold buffers from the port net, stage by stage
  set frontier [list [$bterm getNet]]
  set seen 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match hold* [$inst getName]]} {
          continue
        }
        incr seen
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set frontier $next
  }
  regsub {\[[0-9]+\]$} $name {} group
  dict incr per_group $group $seen
  incr on_ports $seen
}
puts "$level: hold buffers $total, in chains from input ports $on_ports"
dict for {group count} $per_group {
  if {$count} {
    puts "  $group $count"
  }
}
