# targets of the specification
set slvt_limit 32.0
set utilization_target {sig_bank 56.0 correlator 62.0}
set utilization_tolerance 2.0

set levels {sig_bank correlator mus_top}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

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

# each level's database
foreach level $levels {
  set variable ODB_$level
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$stage.odb"}]
  if {![file exists $path]} {
    row $level database "$path is missing" "" miss
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    row $level database "[$block getName] in $path" "" miss
    continue
  }

  lassign [level_figures $block] logic slvt cell_area macro_area core_area
  if {$logic == 0} {
    row $level "slvt share" "no cells in $path" "" miss
  } else {
    set share [expr {100.0 * $slvt / $logic}]
    lappend summary [format "%s slvt %.1f%%" $level $share]
    row $level "slvt share" [format "%.1f%% of %d" $share $logic] "at most $slvt_limit%" \
      [expr {$share <= $slvt_limit ? "ok" : "miss"}]
  }

  # The floorplan check holds the placed design in CI. This holds the final
  # database, in which fill and decap cells stand, to the same targets.
  if {[dict exists $utilization_target $level]} {
    set target [dict get $utilization_target $level]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    lappend summary [format "%s utilization %.1f%%" $level $utilization]
    row $level utilization [format "%.1f%%" $utilization] "$target +/- $utilization_tolerance%" \
      [expr {abs($utilization - $target) <= $utilization_tolerance ? "ok" : "miss"}]
  }

  odb::dbDatabase_destroy $db
}

# table and verdict
puts [format "%-11s %-11s %-16s %-18s %s" level check value limit result]
foreach entry $rows {
  puts [format "%-11s %-11s %-16s %-18s %s" {*}$entry]
}
if {[llength $misses]} {
  puts "levels FAIL: [join $misses {; }]"
  exit 1
}
puts "levels PASS: [join $summary {, }]"
exit 0
