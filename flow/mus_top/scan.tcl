source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
open_top_stage place 0
set_level_layers $top_layer

# Scan flops in place of the plain ones. The reset synchronizers stay out,
# and so does the clock divider, whose clock is taken at the root of the
# tree, far ahead of every other register.
puts "scan flops: [swap_scan_flops {u_reset.u_*_sync.* u_clocks.*}]"
detailed_placement

# chains by location
set chains [stitch_scan_chains $scan_chains scan_en]
report_scan_chains build/$level/reports/scan.chains $chains $chain_limit
foreach chain $chains {
  if {[string match *_sync.stage1* [lindex $chain end]]} {
    error "a scan chain ends on the synchronizer stage [lindex $chain end]"
  }
}

# A scan port that meets a flop or a partition pin directly gets a port
# buffer beside its pin, as every other switching port has.
set block [ord::get_db_block]
foreach port [get_ports {scan_in* scan_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_driver -net [get_nets [$net getName]] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# the enable's tree and the new loads
free_scan_enable
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $level scan
save_stage $level scan
