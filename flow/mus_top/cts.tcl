source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
open_top_stage scan 0
set_level_layers $top_layer
puts "[bypass_scan_link_buffers] scan link buffers taken out"
estimate_parasitics -placement

# One tree takes the registers and the partitions' clock pins. Each pin
# counts with the insertion delay of its timing view, so the tree clocks it
# that much ahead of the top's registers. Most of the top's registers sit
# behind clock gates, whose branches are balanced level by level.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets

# The tree builder hangs each partition's clock pin on a leaf of the macro
# tree, and may place that leaf tens of um away: u_bank1's pin sat 64 um
# from its leaf buffer and reached 92.8 to 108.8 ps of transition, outside
# the 15 to 75 ps at which the partitions' views are measured (dev-2). A
# clock buffer midway along any such wire halves it; a buffer at the pin
# itself would drive it below 15 ps at the fast corner.
set repeat_over 40.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set length [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
  if {$length <= $repeat_over} {
    puts [format "%s/clk: %.1f um from %s" [$inst getName] $length [[$driver getInst] getName]]
    continue
  }
  set middle [list [ord::dbu_to_microns [expr {($pin_x + $driver_x) / 2}]] \
                [ord::dbu_to_microns [expr {($pin_y + $driver_y) / 2}]]]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location $middle -buffer_name [$inst getName]_clk_repeater -net_name [$inst getName]_clk_repeated
  puts [format "%s/clk: %.1f um from %s, repeated at %s" [$inst getName] $length \
          [[$driver getInst] getName] $middle]
}
detailed_placement

# constraints against the built tree, the reference register chosen on the
# estimated clock wires
set clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/$level/$level.sdc
estimate_parasitics -placement
report_top_latency build/$level/reports/cts_tree.latency

# Mean AXI register latency less mean core register latency, slow corner.
proc axi_lag {} {
  estimate_parasitics -placement
  set core_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set axi_mean [dict get [lindex [::clock_arrival::measure axi_clk] 2] slow]
  return [expr {$axi_mean - $core_mean}]
}

# The AXI tree hangs behind the divider and the clock mux. Both take the
# clock from the root buffer, ahead of the core tree, and a chain of buffers
# after the mux brings the AXI registers level with the core registers. The
# port's own wire has about 140 ps of slew at the typical corner, over the
# limit at a register's clock pin. A tap of the right latency inside the core
# tree lies too far from the divider: its wire undid the gain.
set block [ord::get_db_block]
set root [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
[[$block findInst u_clocks.div_q_reg] findITerm CLK] connect $root
[[$block findInst u_clocks.u_axi_clk_mux] findITerm A1] connect $root
lassign [[$block findInst u_clocks.u_axi_clk_mux] getLocation] mux_x mux_y
set mux_location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set lag [axi_lag]
set stages 0
while {$lag < 0 && $stages < 60} {
  insert_buffer -buffer_cell $clock_buffer -net [get_nets axi_clk] -location $mux_location \
    -buffer_name axi_clk_delay_$stages -net_name axi_clk_delay_$stages
  incr stages
  set lag [axi_lag]
}
puts [format "AXI clock: %d delay stages, AXI registers %.1f ps from the core registers" \
        $stages [expr {$lag * 1e12}]]

# The forwarded clock's port buffer joins the input net of the AXI leaf
# buffer nearest the port, so that axi_clk_out switches with the AXI
# registers: taken from the leaf net itself, the port's buffer and wire put
# it 21.4, 29.6 and 43.4 ps after the registers' mean at FF, TT and SS on
# the final netlists (top-run2, tolerance 30 ps), and one level up gains
# the leaf buffer's delay.
lassign [[$block findBTerm axi_clk_out] getFirstPinLocation] found port_x port_y
set nearest ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_axi_clk_regs [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set leaf [[$inst findITerm A] getNet]
  }
}
[[$block findInst u_clocks.u_axi_clk_out_buf] findITerm A] connect $leaf
puts "u_clocks.u_axi_clk_out_buf/A joins [$leaf getName]"
detailed_placement
estimate_parasitics -placement
report_top_latency build/$level/reports/cts_balanced.latency

# chains again, leaf by leaf on the built tree; in shift mode the AXI
# registers are clocked by clk like the rest
foreach chain [stitch_on_clock_tree $level {clk axi_clk}] {
  if {[string match *_sync.stage1* [lindex $chain end]]} {
    error "a scan chain ends on the synchronizer stage [lindex $chain end]"
  }
}
read_sdc flow/$level/$level.sdc
estimate_parasitics -placement
report_stage $level cts_tree

# setup and hold repair
free_scan_enable
skip_axi_hold

# Hold repair needs thousands of buffers here, for scan links between gated
# branches and for the partitions' outputs, and may stop at its cap. It then
# leaves the rest to the repair on global routes rather than end the run.
# The kit's hold buffers give two to three times a BUFx2's delay, so they
# keep the crowded row clear.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
free_hold_buffers
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose} message]} {
  puts "hold repair stopped: $message"
}
buffer_inputs BUFx4_ASAP7_75t_R
buffer_gated_outputs BUFx4_ASAP7_75t_R
rename_bracketed_instances
repair_test_mode
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_top_latency build/$level/reports/cts.latency
report_stage $level cts
save_stage $level cts
