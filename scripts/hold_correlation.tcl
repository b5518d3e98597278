# LEVEL=sig_bank DB=build/sig_bank/route.odb SPEF=build/sig_bank/route.spef NUM_CORES=4 \
#   openroad -exit -no_init -threads 4 scripts/hold_correlation.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/backend.tcl

proc fail {message} {
  puts "hold correlation FAIL: $message"
  exit 1
}

foreach variable {DB SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "$variable names no file"
  }
}

# worst hold slack of each endpoint up to limit ps, functional mode with the
# scan enable free as in the flow's repair
proc endpoint_slacks {limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

read_corner_libraries fast
read_db $::env(DB)
set_dont_use $dont_use
if {$level eq "mus_top"} {
  read_partition_views fast
}
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_level_layers $top_layer
set clock_tree_built 1

estimate_parasitics -placement
read_sdc flow/$level/$level.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set estimates [dict create placement [endpoint_slacks 250]]

global_route -congestion_iterations 50
estimate_parasitics -global_routing
dict set estimates global_route [endpoint_slacks 250]

read_spef -corner fast $::env(SPEF)
set extracted [endpoint_slacks 40]
if {![dict size $extracted]} {
  fail "no endpoint within 40 ps of hold on the extracted parasitics"
}

# Extracted less estimated slack of each endpoint within 40 ps of hold once
# extracted; a negative figure is a loss that the estimate did not see. The
# losses that a margin must cover are those of endpoints that the estimate
# put near hold, within 25 ps, where the repair stops.
proc loss_row {label entries} {
  set sorted [lsort -real -index 0 $entries]
  set count [llength $sorted]
  if {!$count} {
    return [format "%-28s %9d" $label 0]
  }
  set values [lmap entry $sorted { lindex $entry 0 }]
  return [format "%-28s %9d %9.1f %9.1f %9.1f  %s" $label $count [lindex $values 0] \
            [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] [lindex $sorted 0 2]]
}

puts [format "%-28s %9s %9s %9s %9s  %s" estimate endpoints worst_ps p1_ps median_ps "largest loss at"]
foreach kind {placement global_route} {
  set all {}
  set near {}
  dict for {pin slack} $extracted {
    if {![dict exists $estimates $kind $pin]} {
      fail "$pin holds by [format %.1f $slack] ps extracted and by over 250 ps on the $kind estimate"
    }
    set estimate [dict get $estimates $kind $pin]
    lappend all [list [expr {$slack - $estimate}] $slack $pin]
    if {$estimate < 25} {
      lappend near [lindex $all end]
    }
  }
  puts [loss_row $kind $all]
  puts [loss_row "$kind, within 25 ps" $near]
}
