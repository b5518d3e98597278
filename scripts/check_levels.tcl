# targets of the specification
set slvt_limit 32.0
set utilization_target {sig_bank 56.0 correlator 62.0}
set utilization_tolerance 2.0

set levels {sig_bank correlator mus_top}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# Utilization is the placement density of the netlist as built, scan flops
# included: it is judged on the legalized scan stage, and the placement and
# final figures are reported beside it.
set utilization_stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : "scan"}]

set rows {}
set misses {}
set summary {}

proc row {level check value limit result} {
  lappend ::rows [list $level $check $value $limit $result]
  if {$result eq "miss"} {
    lappend ::misses "$level $check $value"
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Taps, fill and decap cells carry no logic and stay out of the SLVT share.
# Fill and decap stay out of the utilization too, taps count there.
proc level_figures {block} {
  set logic 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
      continue
    }
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list $logic $slvt $cell_area $macro_area $core_area]
}

proc open_level {level stage} {
  set variable ODB_${level}_$stage
  if {$stage eq $::stage && ![info exists ::env($variable)]} {
    set variable ODB_$level
  }
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$stage.odb"}]
  if {![file exists $path]} {
    row $level "$stage database" "$path is missing" "" miss
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    row $level "$stage database" "[$block getName] in $path" "" miss
    odb::dbDatabase_destroy $db
    return ""
  }
  return $db
}

proc utilization {block} {
  lassign [level_figures $block] logic slvt cell_area macro_area core_area
  return [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

# The top's own cells over its core less the partitions' outlines: the row
# between the partitions and the south notch.
proc top_own_utilization {block} {
  lassign [level_figures $block] logic slvt cell_area macro_area core_area
  return [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

# each level's database
foreach level $levels {
  set db [open_level $level $stage]
  if {$db eq ""} {
    continue
  }
  set block [[$db getChip] getBlock]
  lassign [level_figures $block] logic slvt cell_area macro_area core_area
  if {$logic == 0} {
    row $level "slvt share" "no cells in $stage" "" miss
  } else {
    set share [expr {100.0 * $slvt / $logic}]
    lappend summary [format "%s slvt %.1f%%" $level $share]
    row $level "slvt share" [format "%.1f%% of %d" $share $logic] "at most $slvt_limit%" \
      [expr {$share <= $slvt_limit ? "ok" : "miss"}]
  }
  if {$level eq "mus_top"} {
    set own [top_own_utilization $block]
    lappend summary [format "mus_top own area %.1f%%" $own]
    row $level "own area" [format "%.1f%% at $stage" $own] "" report
  } else {
    row $level utilization [format "%.1f%% at $stage" [utilization $block]] "" report
  }
  odb::dbDatabase_destroy $db

  if {![dict exists $utilization_target $level]} {
    continue
  }
  foreach other [list place $utilization_stage] {
    set db [open_level $level $other]
    if {$db eq ""} {
      continue
    }
    set figure [utilization [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
    if {$other ne $utilization_stage} {
      row $level utilization [format "%.1f%% at $other" $figure] "" report
      continue
    }
    set target [dict get $utilization_target $level]
    lappend summary [format "%s utilization %.1f%%" $level $figure]
    row $level utilization [format "%.1f%% at $other" $figure] "$target +/- $utilization_tolerance%" \
      [expr {abs($figure - $target) <= $utilization_tolerance ? "ok" : "miss"}]
  }
}

# table and verdict
puts [format "%-11s %-16s %-22s %-18s %s" level check value limit result]
foreach entry $rows {
  puts [format "%-11s %-16s %-22s %-18s %s" {*}$entry]
}
if {[llength $misses]} {
  puts "levels FAIL: [join $misses {; }]"
  exit 1
}
puts "levels PASS: [join $summary {, }]"
exit 0
