# The scan twin of a plain flop: SDFH of the same drive and threshold, whose
# function equals the flop's while SE is low. Empty for any other master.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Every DFFHQN becomes its SDFH twin in place, under the same name and with
# the same nets, except the instances that match a skipped pattern. The kit's
# scan flops have more pins than the plain ones, so each flop is created anew
# rather than swapped.
proc swap_scan_flops {skipped} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr count
  }
  return $count
}

# Scan flops in serpentine order over the placement rows: rows from south to
# north, even rows west to east, odd rows east to west.
proc serpentine_flops {} {
  set block [ord::get_db_block]
  set core_bottom [[$block getCoreArea] yMin]
  set row_height [ord::microns_to_dbu $::row_height]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_bottom) / $row_height}]
    set position [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $position [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 3 }]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# Stitches the scan flops, in serpentine order, into the given number of
# chains of equal length (within one). Chain i starts at scan_in[i] and ends
# at scan_out[i]: the last QN takes the place of the tie that drives the
# output's port buffer. Returns the flops of each chain in shift order.
proc stitch_scan_chains {count enable_port} {
  set block [ord::get_db_block]
  set flops [serpentine_flops]
  set total [llength $flops]
  set enable [[$block findBTerm $enable_port] getNet]
  set chains {}
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN]]
    }
    connect_scan_output "scan_out\[$chain\]" $previous
    lappend chains [lmap flop $members { $flop getName }]
    incr first $length
  }
  remove_unloaded_ties
  return $chains
}

proc connect_scan_output {port net} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$port has no port buffer"
  }
  [$driver findITerm A] connect $net
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach tie [list $::tie_low $::tie_high] {
    lassign $tie cell pin
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cell} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

# One line a chain: its ports, length, and first and last flop. Warns of a
# chain over the limit.
proc report_scan_chains {file chains limit} {
  set out [open $file w]
  puts $out [format "%-5s %-12s %-13s %6s  %s" chain scan_in scan_out flops "first .. last"]
  set index 0
  foreach chain $chains {
    set length [llength $chain]
    puts $out [format "%-5d %-12s %-13s %6d  %s .. %s" $index "scan_in\[$index\]" \
                 "scan_out\[$index\]" $length [lindex $chain 0] [lindex $chain end]]
    if {$length > $limit} {
      puts "WARNING: scan chain $index holds $length flops, over the limit of $limit"
    }
    incr index
  }
  close $out
  puts "scan chains: [lmap chain $chains { llength $chain }]"
}
