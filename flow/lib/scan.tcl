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

# Clock arrival of every scan flop at one corner, by instance name, in ps,
# over the named clocks.
proc scan_flop_latencies {clocks corner} {
  set latencies {}
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set latencies [$inst getName] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  return $latencies
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan flops in shift order on the built tree. The flops of one clock leaf
# follow each other, in nearest-neighbour order, and the leaves come in
# falling order of latency, so that a link is captured no later than it
# launches. Among the leaves within tolerance ps of the latest one left,
# the nearest comes next, which keeps the links between leaves short.
proc flops_by_clock_leaf {latencies tolerance start} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $latencies $name]} {
      error "scan flop $name has no clock arrival"
    }
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set pending {}
  dict for {net members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $latencies [$inst getName]]}]
    }
    dict set pending $net [expr {$sum / [llength $members]}]
  }

  set order {}
  set here $start
  while {[dict size $pending]} {
    set latest [tcl::mathfunc::max {*}[dict values $pending]]
    set next ""
    dict for {net latency} $pending {
      if {$latency < $latest - $tolerance} {
        continue
      }
      foreach inst [dict get $leaves $net] {
        set distance [manhattan $here [inst_centre $inst]]
        if {$next eq "" || $distance < $nearest} {
          set next $net
          set nearest $distance
        }
      }
    }
    dict unset pending $next

    set members [dict get $leaves $next]
    while {[llength $members]} {
      set best 0
      set nearest ""
      set index 0
      foreach inst $members {
        set distance [manhattan $here [inst_centre $inst]]
        if {$nearest eq "" || $distance < $nearest} {
          set best $index
          set nearest $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      lappend order $inst
      set here [inst_centre $inst]
      set members [lreplace $members $best $best]
    }
  }
  return $order
}

# Whether a pin is a scan input, or the input of a scan output's port buffer.
proc scan_link_load {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Buffers that drive scan inputs alone are taken out ahead of the clock tree,
# their loads moved to their input net, so that stitching again on the tree
# leaves none of them unloaded. Removing a cell once the tree is built
# crashes the next repair_design. Port buffers stay. Returns the count.
proc bypass_scan_link_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match {BUF*} [[$inst getMaster] getName]] || [string match *_buffer [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$net eq "NULL" || $input eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm Y]]
      if {![llength $loads] || [llength [lsearch -all -exact [lmap load $loads { scan_link_load $load }] 0]]} {
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# The net that a chain's first flop takes from its scan input: the port's
# own net, or that of the port buffer behind it.
proc scan_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match *_buffer [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The chains stitched again on the built tree, each between the same ports as
# before and of the same length. A chain that would end on a synchronizer's
# first stage ends on the flop before it. Returns the flops of each chain in
# shift order.
proc restitch_scan_chains {count latencies tolerance} {
  set block [ord::get_db_block]
  lassign [[$block findBTerm "scan_in\[0\]"] getFirstPinLocation] found x y
  set flops [flops_by_clock_leaf $latencies $tolerance [list $x $y]]
  set heads {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend heads [scan_head_net "scan_in\[$chain\]"]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }

  set total [llength $flops]
  set first 0
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    if {[string match *_sync.stage1* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    set previous [lindex $heads $chain]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN]]
    }
    connect_scan_output "scan_out\[$chain\]" $previous
    lappend chains [lmap flop $members { $flop getName }]
    incr first $length
  }
  return $chains
}

# The chains stitched again once the tree stands, the new links repaired for
# slew and placed. Returns the chains.
proc stitch_on_clock_tree {level clocks} {
  set latencies [scan_flop_latencies $clocks fast]
  set chains [restitch_scan_chains $::scan_chains $latencies $::scan_leaf_tolerance]
  report_scan_chains build/$level/reports/scan.chains $chains $::chain_limit
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  return $chains
}
