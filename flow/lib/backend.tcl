# Both corners in one session, slow for setup and fast for hold. The SRAMs
# have a typical view only, which stands in at both.
proc read_corner_libraries {corners} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs [dict get {slow SS fast FF} $corner]] $::sram_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# A back-end stage's start: the database, the corners, the constraints as
# they read before or after the clock tree, and wire estimates. Clock wires
# are estimated on M5, where the tree runs, and not at the platform's
# average of 51 ohm/um.
proc open_backend_stage {level stage clock_tree_built {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db build/$level/$stage.odb
  set_dont_use $::dont_use
  free_scan_sizes
  set ::clock_tree_built $clock_tree_built
  read_sdc flow/$level/$level.sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The scan flops, barred before stitching, may be sized once they stand:
# a weak scan flop that drives a long net is otherwise left as it is.
proc free_scan_sizes {} {
  unset_dont_use [get_lib_cells */SDFH*]
}

# The flow repairs shift paths with functional ones, at the functional
# period, so scan_en stays free of its case analysis here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# The SRAM clock pins, detached from their nets. The tree builder would put
# them on a tree of their own, clocked well ahead of the registers.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [concat {*}[lmap master $::sram_masters { instances_of_master $master }]] {
    set pin [$inst findITerm clk]
    lappend detached $pin
    $pin disconnect
  }
  return $detached
}

# Each SRAM clock pin joins the leaf net of the register tree that clocks the
# nearest register behind no clock gate, so that it is clocked with the
# registers.
proc attach_macro_clocks {pins buffer} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {[DS][FD]F*} [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $buffer
        && [ungated_clock_net [$driver getNet]]} {
      lappend leaves [list {*}[$inst getLocation] [$driver getNet]]
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set leaf_net $net
      }
    }
    $pin connect $leaf_net
    puts "[[$pin getInst] getName]/clk joins [$leaf_net getName], [format %.1f [ord::dbu_to_microns $nearest]] um away"
  }
}

# Whether a clock net reaches its port through buffers alone.
proc ungated_clock_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Mean clock latency at the registers of each corner, their spread, and the
# latency at each SRAM clock pin, in ns. The top balances its tree to the mean.
proc report_insertion_delay {file} {
  lassign [::clock_arrival::measure clk] name pins means
  set out [open $file w]
  puts $out [format "%-28s %-6s %8s %8s %8s" clock corner mean_ns min_ns max_ns]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    puts $out [format "%-28s %-6s %8.3f %8.3f %8.3f" "$name at [llength $times] registers" $corner \
                 [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
                 [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    puts "insertion delay of $name at $corner: [format %.1f [expr {$mean * 1e12}]] ps"
  }
  foreach inst [concat {*}[lmap master $::sram_masters { instances_of_master $master }]] {
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        puts $out [format "%-28s %-6s %8.3f" [$inst getName]/clk $corner [expr {$time * 1e9}]]
      }
    }
  }
  close $out
}

# The kit's hold buffers (HB*xp67) fall under the platform's bar on weak
# cells. Freed, they give two to three times a BUFx2's delay for little more
# area, which matters most in the crowded port band.
proc free_hold_buffers {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

# A buffer at each switching input whose net reaches more than buffers,
# once hold repair has added its own: sign-off wants one between every such
# port and its logic. The clock and the test inputs, held by case analysis,
# stay as they are.
proc buffer_inputs {buffer} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk scan_en test_mode} || $net eq "NULL"} {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
          ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
        incr unbuffered
      }
    }
    if {$unbuffered} {
      lassign [$bterm getFirstPinLocation] found x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${name}_port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}

# Setup at the slow corner and hold at the fast one, with margins in ps,
# then legal placement.
proc repair_both_corners {setup_margin hold_margin} {
  free_hold_buffers
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -max_buffer_percent 30 -verbose
  detailed_placement
  check_placement -verbose
}

# Global routing within the level's layers, with its congestion report.
proc route_globally {level top_layer} {
  set_level_layers $top_layer
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file build/$level/reports/congestion.rpt
}

# Electrical and timing repair on global-route parasitics; the placement
# changes are routed incrementally.
proc repair_on_global_routes {level setup_margin hold_margin} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 15
  detailed_placement
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_design.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  free_hold_buffers
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_timing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

# Detailed routing within the level's layers, on the global routes.
proc route_in_detail {level top_layer {iterations 64}} {
  set_level_layers $top_layer
  detailed_route -output_drc build/$level/reports/route.drc -drc_report_iter_step 5 \
    -droute_end_iter $iterations -verbose 1
}

# The signal nets of the router's last markers lose their wires and are
# routed again on their guides. Late markers at the capture channel's mouth,
# against the grid's via stacks, outlast dozens of full iterations but clear
# once their nets are rerouted alone.
proc reroute_violations {level top_layer} {
  set block [ord::get_db_block]
  set report build/$level/reports/route.drc
  set names {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $in
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    return
  }
  puts "rerouting [llength $nets] nets: [lmap net $nets { $net getName }]"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  route_in_detail $level $top_layer
}

# Filler in every gap of every row, the taps kept, and the new cells on the
# supplies. Filler goes in after routing, so no decap: its metal could break
# spacing to the wires.
proc fill_rows {} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

# The routed level's hand-off: database, DEF for the GDS, and netlist. They
# are written before any extraction, which drops the router's patches.
proc save_final {level} {
  write_db build/$level/final.odb
  write_def build/$level/final.def
  write_verilog build/$level/final.v
}

# Extracted parasitics, written out and read back at every corner: the
# timer does not take extract_parasitics' own annotation in full, and read
# back it agrees with sign-off.
proc extract_routed {{spef {}}} {
  if {$spef eq ""} {
    set spef build/$::level/extracted.spef
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [get_scenes *] {
    read_spef -corner $corner $spef
  }
}

# The routed level as the top sees it. The abstract blocks every layer that
# the level uses over its whole outline and keeps the supply pins.
proc write_abstract {level} {
  read_db build/$level/final.odb
  write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
}

# One corner alone, extracted, in a session of its own: with both loaded,
# the fast view would get the slow clock-to-output. The view is written
# without the clock port's driving cell, which write_timing_model would
# count into every arc.
proc write_corner_views {level corner} {
  read_corner_libraries $corner
  read_db build/$level/final.odb
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc flow/$level/$level.sdc
  extract_routed build/$level/final_$corner.spef
  report_insertion_delay build/$level/reports/final_$corner.insertion
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    build/$level/${level}_$corner.lib
}
