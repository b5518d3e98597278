source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_neighbours.tcl

# The sign-off holds every register on a port path within 5% of the period
# (50 ps) of the mean clock arrival of clk. The tree can hang one on an early
# leaf: release-4 clocked u_reset.axi_release_q[0]_reg, the last flop of the
# chain to scan_out[15], 51.3 ps ahead of the mean at SS. Each register more
# than 46 ps ahead at SS gets a buffer on its clock pin, and more until it
# lies within 35 ps. Those up to 46 ps ahead keep their clock, which keeps
# the change small. The scan input of that flop had 25.4 ps of hold to spare
# at FF.
set corner slow
read_corner_libraries [list $corner]
read_db build/$level/eco_ports.odb
set_dont_use $dont_use
read_partition_views $corner
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_level_layers $top_layer
set clock_tree_built 1
read_spef -corner $corner build/$level/eco_ports.spef
set SIGNOFF_MODE func
read_sdc flow/$level/$level.sdc
read_spef -corner $corner build/$level/eco_ports.spef

# clock pin and arrival at SS of each register on a port path, by cell
# name, and the mean over every register of clk, as the sign-off takes them
proc port_register_arrivals {} {
  set registers {}
  foreach {ends side} {-from endpoint -to startpoint} {
    set ports [expr {$ends eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths $ends $ports -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 100 -unique_paths_to_endpoint] {
      dict set registers [get_full_name [get_cells -of_objects [get_property $path $side]]] 1
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set arrivals $cell [list $pin [dict get $corners slow]]
    }
  }
  return [list $arrivals [dict get $means slow]]
}

set bound 46e-12
set target 35e-12
set delay_buffer BUFx2_ASAP7_75t_R
set before [instance_masters]
global_route -start_incremental

lassign [port_register_arrivals] arrivals mean
puts [format "%d port registers, mean clock arrival %.1f ps at SS" [dict size $arrivals] [expr {$mean * 1e12}]]
set early [dict keys [dict filter $arrivals script {cell entry} {expr {[lindex $entry 1] < $mean - $bound}}]]
foreach cell $early {
  set pin [lindex [dict get $arrivals $cell] 0]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set stage 0} {$stage < 4} {incr stage} {
    lassign [port_register_arrivals] arrivals mean
    lassign [dict get $arrivals $cell] pin arrival
    puts [format "%s at %.1f ps, %.1f ps ahead of the mean" $cell [expr {$arrival * 1e12}] \
            [expr {($mean - $arrival) * 1e12}]]
    if {$arrival >= $mean - $target} {
      break
    }
    set name [regsub -all {[^A-Za-z0-9_]} $cell _]_clock_delay_$stage
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location $location \
      -buffer_name $name -net_name $name
  }
}
puts [format "mus_top eco_skew: %d registers delayed" [llength $early]]

close_routed_change $level $top_layer eco_skew $before {}
