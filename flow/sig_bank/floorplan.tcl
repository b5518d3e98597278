source flow/sig_bank/setup.tcl
open_netlist $level

# outline from the synthesized area
lassign [start_partition_floorplan $target_utilization $partition_height $core_margin $top_layer] \
  width height
set core_top [expr {$height - $core_margin}]

# The macros stand along the outer (north) edge: the PF macro in the outer
# corner, then the signature pair with a shared capture channel between their
# pin edges. All are flipped so that the address and control end faces the
# port cluster on the south edge, and set 0.024 um off the M4 grid so that the
# flipped pins land on tracks.
set pf [instances_of_master fakeram_256x64]
set pair [instances_of_master fakeram_256x128]
set signature_low [instance_named $pair *_lo*]
set signature_high [instance_named $pair *_hi*]
set macro_width [ord::dbu_to_microns [[$signature_low getMaster] getWidth]]
set column $core_margin
foreach {inst orientation gap} [list $pf R180 $macro_channel \
                                  $signature_low R180 $macro_channel \
                                  $signature_high MX 0] {
  set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set row [expr {[snap_down [expr {$core_top - $macro_height - 0.024}] 0.048] + 0.024}]
  place_macro -macro_name [$inst getName] -location [list $column $row] \
    -orientation $orientation -exact
  set column [expr {$column + $macro_width + $gap}]
}
if {$column > $width - $core_margin} {
  error "the macros need [format %.2f $column] um, the bank is [format %.2f $width] um wide"
}

# Every port in one cluster centred on the south (inner) edge. From west to
# east: control and feedback beside the PF macro, the low signature halves
# and the clock at the channel mouth, the high halves, then derates, metrics
# and scan.
set groups [list \
  [get_ports {ctl_*}] \
  [get_ports {fb_*}] \
  [get_ports {wr_valid wr_user* wr_subband* wr_rate* wr_done}] \
  [ordered_ports wr_sig* 0 127] \
  [ordered_ports rd_sig* 0 127] \
  [get_ports {rq_* rd_valid rd_norm* clk rst_n}] \
  [ordered_ports rd_sig* 128 255] \
  [ordered_ports wr_sig* 128 255] \
  [get_ports {dr_* mt_*}] \
  [get_ports {scan_* test_mode}]]
place_south_cluster $groups $pin_pitch $width

insert_taps $macro_halo
report_stage $level floorplan
save_stage $level floorplan
