# LEVEL=sig_bank [DB=file.odb] openroad -exit -no_init scripts/check_floorplan.tcl

source flow/$::env(LEVEL)/setup.tcl
set database build/$level/place.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
if {![file exists $database]} {
  puts "FAIL $level: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set violations 0

proc violation {text} {
  puts "VIOLATION $text"
  incr ::violations
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  violation "signal routing allowed up to level [$block getMaxRoutingLayer], above $top_layer"
}
set supply_layer [expr {$level eq "mus_top" ? "M9" : $top_layer}]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_layer} {
        violation "supply pin [$bterm getName] on $layer, not $supply_layer"
      } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        violation "pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}

# orientation: mirrored only, never rotated
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    violation "[$inst getName] is rotated ($orientation)"
  }
}

# utilization: standard cells, taps and macros over the core
set core [$block getCoreArea]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $used]
if {[info exists target_utilization]} {
  set target [expr {100.0 * $target_utilization}]
  if {abs($used - $target) > 3.0} {
    violation [format "utilization %.1f%% is more than 3 points from %.0f%%" $used $target]
  }
}

# keep-outs: no standard cell within a macro's halo
set halo 0
foreach name {macro_halo partition_halo} {
  if {[info exists $name]} {
    set halo [set $name]
  }
}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] left bottom right top
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x2 > $left - $halo + 0.001 && $x1 < $right + $halo - 0.001 &&
        $y2 > $bottom - $halo + 0.001 && $y1 < $top + $halo - 0.001} {
      incr intruders
    }
  }
  if {$intruders} {
    violation "$intruders cells within the $halo um halo of [$macro getName]"
  }
}

# pin sides
proc pin_side {bterm} {
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  lassign $::die left bottom right top
  if {$y1 <= $bottom + 0.001} {
    return [list bottom [expr {($x1 + $x2) / 2}]]
  } elseif {$y2 >= $top - 0.001} {
    return [list top [expr {($x1 + $x2) / 2}]]
  } elseif {$x1 <= $left + 0.001} {
    return [list left [expr {($y1 + $y2) / 2}]]
  } elseif {$x2 >= $right - 0.001} {
    return [list right [expr {($y1 + $y2) / 2}]]
  }
  return [list inside 0]
}

if {$level eq "mus_top"} {
  # row between the north and the south partitions, notch between the south banks
  set north {}
  set south {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    if {$y1 + $y2 > $die_top} {
      lappend north $y1
    } else {
      lappend south [list $y2 $x1 $x2]
    }
  }
  set row_low [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 0 }]]
  set row_high [tcl::mathfunc::min {*}$north]
  set notch_left [tcl::mathfunc::min {*}[lmap entry $south { lindex $entry 2 }]]
  set notch_right [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 1 }]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_side $bterm] side position
    set name [$bterm getName]
    if {[string match csi_* $name] || [string match fb_* $name]} {
      set wanted left
      set inside [expr {$position >= $row_low && $position <= $row_high}]
    } elseif {[string match res_* $name]} {
      set wanted right
      set inside [expr {$position >= $row_low && $position <= $row_high}]
    } else {
      set wanted bottom
      set inside [expr {$position >= $notch_left && $position <= $notch_right}]
    }
    if {$side ne $wanted || !$inside} {
      violation "pin $name on the $side edge at $position um, not on the $wanted edge beside the row or notch"
    }
  }

  # partitions: the banks face the row, mirrored about it; the correlator upright
  set die_centre_x [expr {($die_left + $die_right) / 2}]
  set die_centre_y [expr {($die_bottom + $die_top) / 2}]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    set north_half [expr {($y1 + $y2) / 2 > $die_centre_y}]
    set east_half [expr {($x1 + $x2) / 2 > $die_centre_x + 1.0}]
    set west_half [expr {($x1 + $x2) / 2 < $die_centre_x - 1.0}]
    if {[[$macro getMaster] getName] eq "correlator"} {
      set wanted R0
    } elseif {!$north_half} {
      set wanted MX
    } elseif {$east_half} {
      set wanted MY
    } elseif {$west_half} {
      set wanted R0
    } else {
      set wanted none
    }
    if {[$macro getOrient] ne $wanted} {
      violation "[$macro getName] is [$macro getOrient], its place wants $wanted"
    }
  }

  # outline and plain channels
  set aspect [expr {max($die_right - $die_left, $die_top - $die_bottom) /
                    min($die_right - $die_left, $die_top - $die_bottom)}]
  puts [format "die %.3f x %.3f um, aspect %.3f, row %.2f um" \
          [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect \
          [expr {$row_high - $row_low}]]
  if {$aspect > 1.3} {
    violation [format "aspect %.3f above 1.3" $aspect]
  }
  foreach a $macros {
    lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
    foreach b $macros {
      lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
      if {$bx1 < $ax2 || [$a getName] eq [$b getName]} {
        continue
      }
      if {$by1 < $ay2 && $by2 > $ay1} {
        set gap [expr {$bx1 - $ax2}]
        if {$gap > 10.0 && $gap < $row_high - $row_low} {
          violation [format "channel %.2f um between %s and %s" $gap [$a getName] [$b getName]]
        }
      }
    }
  }
} else {
  # one cluster centred on the south edge
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_side $bterm] side position
    if {$side ne "bottom"} {
      violation "pin [$bterm getName] on the $side edge, not the south edge"
    } else {
      lappend positions $position
    }
  }
  if {[llength $positions]} {
    set centre [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
    set offset [expr {$centre - ($die_left + $die_right) / 2}]
    puts [format "pin cluster centre %.2f um from the edge's centre" $offset]
    if {abs($offset) > 0.05 * ($die_right - $die_left)} {
      violation [format "pin cluster %.2f um off the centre of the south edge" $offset]
    }
  }

  # SRAMs turn their address and control end toward the cluster
  foreach macro $macros {
    set address [$macro findITerm {addr_in[0]}]
    if {$address eq "NULL"} {
      continue
    }
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    lassign [box_um [$address getBBox]] px1 py1 px2 py2
    if {$py1 + $py2 > $y1 + $y2} {
      violation "[$macro getName] has its address end away from the south edge"
    }
  }
}

# scan chains: at most 300 flops each, from a scan_in to a scan_out of this level
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {!$scan_flops} {
  puts "NOTE chains: no scan flop is stitched yet, so no chain was traced"
} else {
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 300} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr length
          set flop [$iterm getInst]
          foreach output [$flop getITerms] {
            if {[[$output getMTerm] getName] in {QN Q}} {
              set next [$output getNet]
            }
          }
        }
      }
      if {$next eq "NULL"} {
        foreach out [$net getBTerms] {
          if {[string match scan_out* [$out getName]]} {
            set end [$out getName]
          }
        }
      }
      set net $next
    }
    if {$length > 300} {
      violation "chain from [$bterm getName] holds more than 300 flops"
    } elseif {$end eq ""} {
      violation "chain from [$bterm getName] ends on no scan_out of $level"
    }
  }
}

# macros inside the core, apart, and placed
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    violation "[$macro getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    violation "[$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [$macro getName] < [$other getName]} {
      set there [$other getBBox]
      if {[$box xMin] < [$there xMax] && [$there xMin] < [$box xMax] &&
          [$box yMin] < [$there yMax] && [$there yMin] < [$box yMax]} {
        violation "[$macro getName] overlaps [$other getName]"
      }
    }
  }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr unconnected
        if {$unconnected <= 5} {
          violation "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
}
if {$unconnected > 5} {
  violation "[expr {$unconnected - 5}] more supply pins are on no supply net"
}

if {$violations} {
  puts "FAIL $level: $violations violations in $database"
  exit 1
}
puts "PASS $level: $database"
