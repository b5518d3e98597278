# Libraries of one corner, slow by default; at the top, the partitions'
# abstracts, whose timing views exist only once the partitions are placed.
proc read_libraries {level args} {
  set_thread_count $::env(NUM_CORES)
  source $::platform_dir/liberty_suppressions.tcl
  set corner slow
  if {[set index [lsearch $args -corner]] >= 0} {
    set corner [lindex $args [expr {$index + 1}]]
  }
  if {"-lef" in $args} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::sram_lefs] {
      read_lef $lef
    }
    foreach partition [partitions_of $level] {
      read_lef build/$partition/$partition.lef
    }
  }
  foreach lib [concat [set ::${corner}_libs] $::sram_libs] {
    read_liberty $lib
  }
  if {"-abstract_timing" in $args} {
    foreach partition [partitions_of $level] {
      read_liberty build/$partition/${partition}_$corner.lib
    }
  }
}

proc partitions_of {level} {
  return [expr {$level eq "mus_top" ? {sig_bank correlator} : {}}]
}

# The synthesized netlist, linked, for the floorplan. The top's constraints
# are checked only once the partitions have timing views.
proc open_netlist {level} {
  read_libraries $level -lef
  read_verilog build/$level/synth.v
  link_design $level
  set_dont_use $::dont_use
  read_sdc flow/$level/$level.sdc
  if {![llength [partitions_of $level]]} {
    check_constraints
  }
}

# The database of an earlier stage, with constraints and wire estimates.
# Constraints are checked wherever every instance has a timing view.
proc open_stage {level stage args} {
  read_libraries $level {*}$args
  read_db build/$level/$stage.odb
  set_dont_use $::dont_use
  read_sdc flow/$level/$level.sdc
  if {![llength [partitions_of $level]] || "-abstract_timing" in $args} {
    check_constraints
  }
  source $::platform_dir/setRC.tcl
}

proc save_stage {level stage} {
  write_db build/$level/$stage.odb
}

# Routing layers: signals from M2 to the level's top layer, clocks from M4.
proc set_level_layers {top_layer} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Standard-cell and macro area over the core, in percent.
proc utilization {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc cell_area_um2 {{kind all}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set block_master [$master isBlock]
    if {($kind eq "cells" && $block_master) || ($kind eq "macros" && !$block_master)} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# Share of SLVT among the standard cells, in percent.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# The worst setup paths: start, end, slack and logic depth, for the RTL owners.
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set instances {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        lappend instances [get_full_name [$pin instance]]
      }
    }
    set depth [expr {max([llength [lsort -unique $instances]] - 1, 0)}]
    puts $out [format "%-8.1f %-5d %-60s %s" [get_property $path_end slack] $depth \
                 [get_full_name [get_property $path_end startpoint]] \
                 [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
}

# Timing, area, utilization and Vt share of a stage, as a report and a line of figures.
proc report_stage {level stage} {
  set reports build/$level/reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/$stage.electrical.rpt
  report_worst_paths $reports/$stage.paths.rpt 30
  lassign [slvt_share] cells slvt share
  set figures [format \
    "%s %s: wns %.1f ps, tns %.1f ps, cells %d, slvt %.1f%%, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $level $stage [worst_slack -max] [total_negative_slack -max] $cells $share \
    [cell_area_um2 cells] [cell_area_um2 macros] [utilization]]
  puts $figures
  set out [open $reports/$stage.figures w]
  puts $out $figures
  close $out
}

# A picture of a level, without the power grid; needs openroad -gui.
proc save_layout_image {file} {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $area -width 1200 $file
}

# Ties spread to their loads, global placement, electrical repair and legal
# placement.
proc place_level {density} {
  spread_ties
  global_placement -density $density -timing_driven -routability_driven
  estimate_parasitics -placement
  repair_design
  global_connect
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
}

# The standard-cell grid: M1 and M2 rails, M5 and M6 straps on their tracks,
# with the level's supply pins on the given layer.
proc cell_grid {pin_layer} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.008
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# SRAMs: their M4 supply bars are crossed by M5 straps tied to the M6 straps.
proc sram_grid {halo} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::sram_masters \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.008
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Stops the flow on an unconstrained endpoint, an unclocked register, a
# missing clock or a loop. A forwarded clock's port, and scan outputs before
# the chains are stitched, are ends that no budget can reach.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stitched [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
  set faults {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    if {$name in $clock_ports || (!$stitched && [string match scan_out* $name])} {
      continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts $text
    error "constraints leave [llength $faults] ends open: [lrange $faults 0 9]"
  }
}
