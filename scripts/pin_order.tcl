set top mus_top
set top_edges {west east south}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff/pin_order"}]
set problems 0

proc database {level} {
  set variable DB_$level
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$::stage.odb"}]
}

proc fail {message} {
  puts "pin order FAIL: $message"
  exit 1
}

proc problem {message} {
  if {[incr ::problems] <= 20} {
    puts "pin order FAIL: $message"
  }
}

proc open_level {level} {
  set path [database $level]
  if {![file exists $path]} {
    fail "$level: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$level: $path holds [$block getName]"
  }
  return $block
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Signal pin shapes of a level by die edge: position of the centre from the
# west or south end, then name, layer and the shape's extent along the edge,
# in dbu. Supply pins are grid straps, not edge pins, so they stay out.
proc edge_pins {level block} {
  set die [$block getDieArea]
  set edges {west {} east {} south {} north {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
        continue
      }
      foreach box [$bpin getBoxes] {
        incr shapes
        set gaps [list \
          [expr {[$box xMin] - [$die xMin]}] west \
          [expr {[$die xMax] - [$box xMax]}] east \
          [expr {[$box yMin] - [$die yMin]}] south \
          [expr {[$die yMax] - [$box yMax]}] north]
        lassign [lsort -integer -stride 2 -index 0 $gaps] gap edge
        if {$gap != 0} {
          problem [format "%s: pin %s lies %.3f um off the %s edge" $level $name [um $block $gap] $edge]
          continue
        }
        if {$edge in {west east}} {
          set low [expr {[$box yMin] - [$die yMin]}]
          set high [expr {[$box yMax] - [$die yMin]}]
        } else {
          set low [expr {[$box xMin] - [$die xMin]}]
          set high [expr {[$box xMax] - [$die xMin]}]
        }
        set position [expr {($low + $high) / 2.0}]
        dict lappend edges $edge [list $position $name [[$box getTechLayer] getName] $low $high]
      }
    }
    if {!$shapes} {
      problem "$level: pin $name has no placed shape"
    }
  }
  dict for {edge pins} $edges {
    dict set edges $edge [lsort -real -index 0 [lsort -dictionary -index 1 $pins]]
  }
  return $edges
}

# Every edge that the floorplan expects holds pins, no other edge does, and
# no two shapes meet on one edge and layer. Abutting shapes short as surely
# as overlapping ones, so they count too.
proc check_edges {level block edges expected} {
  dict for {edge pins} $edges {
    if {$edge in $expected && ![llength $pins]} {
      problem "$level: no pin on the $edge edge"
    } elseif {$edge ni $expected} {
      foreach pin $pins {
        problem "$level: pin [lindex $pin 1] is on the $edge edge, which faces no neighbour"
      }
    }
    set layers [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
    foreach layer $layers {
      set shapes [lsort -integer -index 3 [lsearch -all -inline -exact -index 2 $pins $layer]]
      set previous {}
      foreach shape $shapes {
        if {[llength $previous] && [lindex $shape 3] <= [lindex $previous 4]} {
          problem [format "%s: pins %s and %s meet on %s at %.3f um on the %s edge" $level \
                     [lindex $previous 1] [lindex $shape 1] $layer [um $block [lindex $shape 3]] $edge]
        }
        if {![llength $previous] || [lindex $shape 4] > [lindex $previous 4]} {
          set previous $shape
        }
      }
    }
  }
}

# top, and the partition edges that face the crossbar row
set top_block [open_level $top]
set die [$top_block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set edge_flips {R0 {} MX {north south south north} MY {west east east west}
  R180 {north south south north west east east west}}
set facing {}

# A partition above the middle of the die faces the row with its lower edge,
# one below it with its upper edge. The orientation takes that edge back into
# the partition's own frame, where its pin order is given.
foreach inst [$top_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    fail "$top: partition [$inst getName] is not placed"
  }
  set orientation [$inst getOrient]
  if {![dict exists $edge_flips $orientation]} {
    fail "$top: partition [$inst getName] is rotated ($orientation)"
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $die_middle} {
    set edge south
  } elseif {[$box yMax] <= $die_middle} {
    set edge north
  } else {
    fail "$top: partition [$inst getName] straddles the crossbar row"
  }
  set own_edge [string map [dict get $edge_flips $orientation] $edge]
  dict lappend facing $master $own_edge
  puts "[$inst getName] ($master $orientation) faces the row with its own $own_edge edge"
}
if {![dict size $facing]} {
  fail "$top: no partition is placed in [database $top]"
}

set levels [list $top]
set expected [dict create $top $top_edges]
set blocks [dict create $top $top_block]
dict for {master edges} $facing {
  lappend levels $master
  dict set expected $master [lsort -unique $edges]
  dict set blocks $master [open_level $master]
}

# pins of every level
set orders {}
foreach level $levels {
  set block [dict get $blocks $level]
  set edges [edge_pins $level $block]
  check_edges $level $block $edges [dict get $expected $level]
  dict set orders $level $edges
}
if {$problems} {
  fail "no pin order written, [expr {$problems == 1 ? "1 problem" : "$problems problems"}]"
}

# one file per level and edge, and the summary
file mkdir $out
set rows {}
foreach level $levels {
  set block [dict get $blocks $level]
  foreach edge [dict get $expected $level] {
    set pins [dict get $orders $level $edge]
    set file [open $out/${level}_$edge.csv w]
    puts $file "level,edge,pin,layer,position_um"
    foreach pin $pins {
      lassign $pin position name layer
      puts $file [format "%s,%s,%s,%s,%.3f" $level $edge $name $layer [um $block $position]]
    }
    close $file

    set layers {}
    foreach layer [lsort -unique [lmap pin $pins { lindex $pin 2 }]] {
      lappend layers "$layer ([llength [lsearch -all -exact -index 2 $pins $layer]])"
    }
    lassign [lindex $pins 0] first_position first_name
    lassign [lindex $pins end] last_position last_name
    set span [um $block [expr {$last_position - $first_position}]]
    lappend rows [list "``$level``" $edge [llength $pins] [join $layers ", "] \
                    [format "``%s`` at %.3f" $first_name [um $block $first_position]] \
                    [format "``%s`` at %.3f" $last_name [um $block $last_position]] \
                    [format %.3f $span]]
    puts [format "%-10s %-5s %4d pins on %s, %s at %.3f to %s at %.3f um, span %.3f um" \
            $level $edge [llength $pins] [join $layers ", "] \
            $first_name [um $block $first_position] $last_name [um $block $last_position] $span]
  }
}

set file [open $out/summary.rst w]
puts $file "Positions are in um from the west or south end of each edge, in the level's own frame.\n"
puts $file ".. list-table:: Pin order by edge"
puts $file "   :header-rows: 1\n"
foreach row [concat [list {level edge pins layers "first pin (um)" "last pin (um)" "span (um)"}] $rows] {
  puts $file "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $file "     - $cell"
  }
}
close $file
puts "pin order PASS: [llength $rows] edges written to $out"
