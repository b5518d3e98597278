proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Standard-cell and macro area of the linked netlist, in um2.
proc netlist_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# A partition's outline: the core of the given height that holds the netlist
# at the target utilization, inside a margin that keeps cells off the pins.
# The width is half an M5 pitch over a whole number of pitches, so that a
# copy mirrored about its vertical axis still has its pins on the top's M5
# tracks.
proc partition_outline {utilization height margin} {
  lassign [netlist_area] cells macros
  set core_height [snap [expr {$height - 2 * $margin}] [expr {2 * $::row_height}]]
  set core_width [snap [expr {($cells + $macros) / $utilization / $core_height}] 0.432]
  set width [expr {$core_width + 2 * $margin + 0.024}]
  set height [expr {$core_height + 2 * $margin}]
  puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
          $width $height $core_width $core_height $cells $macros]
  return [list $width $height]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc instance_named {insts pattern} {
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Bus bits in index order, from a pattern such as rd_sig[*].
proc ordered_ports {pattern {first 0} {last -1}} {
  set ports [get_ports $pattern]
  set indexed {}
  foreach port $ports {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    if {$index >= $first && ($last < 0 || $index <= $last)} {
      lappend indexed [list $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }]
}

# Pins of one edge in groups, each group on its own stretch of the cluster,
# in proportion to its size, and with its bits in the given order if asked.
proc place_pin_cluster {edge start end groups {ordered 1}} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $start
  foreach group $groups {
    set length [expr {($end - $start) * [llength $group] / double($total)}]
    set_io_pin_constraint -region $edge:$position-[expr {$position + $length}] -pin_names $group
    if {$ordered} {
      set_io_pin_constraint -group -order -pin_names $group
    }
    set position [expr {$position + $length}]
  }
}

# Taps, and rows cut around the macros by their halo.
proc insert_taps {halo} {
  tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -halo_width_x $halo -halo_width_y $halo
}

# Tie cells spread to their loads, one each.
proc spread_ties {} {
  foreach tie [list $::tie_low $::tie_high] {
    lassign $tie cell pin
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $lib/$cell/$pin
  }
}

# Die, core, tracks and ties of a partition; returns its outline.
proc start_partition_floorplan {utilization height margin top_layer} {
  lassign [partition_outline $utilization $height $margin] width height
  initialize_floorplan -site $::site -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin - 0.024}] [expr {$height - $margin}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  set_level_layers $top_layer
  return [list $width $height]
}

# Every port in one cluster centred on the south edge, whatever the mirroring
# of the placed copy. M5 alone, since M3 and M5 tracks cannot both stay on
# the top's grid in a mirrored copy.
proc place_south_cluster {groups pitch width} {
  set cluster [expr {min([llength [get_ports *]] * $pitch, $width - 4.0)}]
  set start [expr {($width - $cluster) / 2}]
  place_pin_cluster bottom $start [expr {$start + $cluster}] $groups
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
