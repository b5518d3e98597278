source flow/mus_top/setup.tcl
open_netlist $level

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
                [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_level_layers $top_layer

# The banks sit in the corners with their port clusters facing the crossbar
# row: north-west R0, north-east MY, both south banks MX, none rotated. The
# correlator stands in the north notch with its ports on the row.
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$die_width - $core_margin_x}]
set top [expr {$die_height - $core_margin_y}]
set banks [instances_of_master sig_bank]
set correlator [lindex [instances_of_master correlator] 0]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set correlator_width [ord::dbu_to_microns [[$correlator getMaster] getWidth]]
set correlator_height [ord::dbu_to_microns [[$correlator getMaster] getHeight]]
set corners [list \
  *bank0 [list $left [expr {$top - $bank_height}] R0] \
  *bank1 [list $left $bottom MX] \
  *bank2 [list [expr {$right - $bank_width}] [expr {$top - $bank_height}] MY] \
  *bank3 [list [expr {$right - $bank_width}] $bottom MX]]
foreach {pattern place} $corners {
  lassign $place x y orientation
  place_macro -macro_name [[instance_named $banks $pattern] getName] \
    -location [list [snap_down $x 0.048] [snap $y $row_height]] -orientation $orientation
}
set correlator_x [snap [expr {($die_width - $correlator_width) / 2}] 0.048]
place_macro -macro_name [$correlator getName] \
  -location [list $correlator_x [snap [expr {$top - $correlator_height}] $row_height]] \
  -orientation R0

set channel [expr {$correlator_x - $left - $bank_width}]
set row_low [expr {$bottom + $bank_height}]
set row_high [expr {$top - $bank_height}]
puts [format "notch channels %.2f um, crossbar row %.2f to %.2f um (%.2f um)" \
        $channel $row_low $row_high [expr {$row_high - $row_low}]]
if {$channel > 10.0 || $channel < 2 * $partition_halo} {
  error "the channels beside the correlator are [format %.2f $channel] um"
}

# CSI and feedback enter at the west end of the row, results leave at its
# east end, and AXI4-Lite, clocks, resets and test sit on the south edge of
# the control notch, with the clock at its centre.
set_io_pin_constraint -region left:$row_low-$row_high \
  -pin_names [get_ports {csi_* fb_*}]
set_io_pin_constraint -region right:$row_low-$row_high -pin_names [get_ports {res_*}]
set notch_left [expr {$left + $bank_width}]
set notch_right [expr {$right - $bank_width}]
set south_groups [list \
  [get_ports {s_axi_aw* s_axi_w* s_axi_b*}] \
  [get_ports {clk rst_n axi_rst_n axi_clk_out}] \
  [get_ports {s_axi_ar* s_axi_r*}] \
  [get_ports {scan_* test_mode}]]
set south_count 0
foreach group $south_groups {
  incr south_count [llength $group]
}
set south_width [expr {min($south_count * $pin_pitch, $notch_right - $notch_left - 4.0)}]
set south_start [expr {($die_width - $south_width) / 2}]
place_pin_cluster bottom $south_start [expr {$south_start + $south_width}] $south_groups 0
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

insert_taps $partition_halo
report_stage $level floorplan
save_stage $level floorplan
