source flow/platform.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/names.tcl

set level mus_top
set top_layer M7

# floorplan: the planned die, partitions in the corners and the north notch
set die_width 254.016
set die_height 238.14
# core margins on a common multiple of the site, the row and the M5 pitch in x
set core_margin_x 2.16
set core_margin_y 1.08
set partition_halo 1.08
set pin_pitch 0.2

# placement
set place_density 0.60

# scan and clock tree
set scan_chains 16
set chain_limit 300
set scan_leaf_tolerance 5
set clock_buffer BUFx12f_ASAP7_75t_SL

# The partitions' timing views join each corner of a back-end session. They
# are read after the database, which links them to the blocks' masters, and
# before any timing: a graph built earlier keeps the blocks without arcs. So
# the stage opens as before the tree, and the constraints are read again.
proc open_top_stage {stage clock_tree_built} {
  open_backend_stage $::level $stage 0
  foreach corner {slow fast} {
    read_partition_views $corner
  }
  set ::clock_tree_built $clock_tree_built
  read_sdc flow/$::level/$::level.sdc
}

# Each partition's late view times late paths and its early view early ones.
proc read_partition_views {corner} {
  foreach partition [partitions_of $::level] {
    read_liberty -corner $corner -max build/$partition/${partition}_$corner.lib
    read_liberty -corner $corner -min build/$partition/${partition}_${corner}_early.lib
  }
}

# Clock latency at the top's registers for each clock and corner, their
# spread, and the latency at each partition clock pin and at the forwarded
# clock's port, in ns. A partition's registers lie its own insertion delay
# behind its pin.
proc report_top_latency {file} {
  set out [open $file w]
  puts $out [format "%-36s %-6s %8s %8s %8s" where corner mean_ns min_ns max_ns]
  foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set times [lmap {pin corners} $pins { dict get $corners $corner }]
      puts $out [format "%-36s %-6s %8.3f %8.3f %8.3f" "$name at [llength $times] registers" $corner \
                   [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
                   [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    }
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ sig_bank || ref_name =~ correlator" *] \
              -filter "name == clk"]
  foreach pin [concat $pins [sta::get_port_pin [get_ports axi_clk_out]]] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        puts $out [format "%-36s %-6s %8.3f" "[get_full_name $pin] ($clock)" $corner [expr {$time * 1e9}]]
      }
    }
  }
  close $out
}

# With both corners loaded, the divided and the forwarded clock take one
# corner's source latency at both, so hold into the AXI registers and ports
# can read up to 200 ps worse than it is. The flow leaves those checks to
# the single-corner sign-off timing rather than pad them with buffers.
proc skip_axi_hold {} {
  set_false_path -hold -to [concat [all_registers -clock axi_clk] \
    [get_ports -filter "direction == output" s_axi_*]]
}

# A buffer between each output port and the gate that drives it: the valid
# and ready outputs leave through their reset gate, and sign-off wants a
# buffer or a register at every port.
proc buffer_gated_outputs {buffer} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB|SDF|DFF)} [$master getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${name}_port_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# test_mode is constant in both modes, so repair leaves its net alone, but
# its one wire reaches every partition and the clock mux. Its slew is
# repaired with the case analysis lifted.
proc repair_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 15
  set_case_analysis [expr {[constraint_mode] eq "shift"}] [get_ports test_mode]
}
