source flow/correlator/setup.tcl
open_netlist $level

# outline from the synthesized area
lassign [start_partition_floorplan $target_utilization $partition_height $core_margin $top_layer] \
  width height

# Every port on the south edge, facing the crossbar row: control and read
# requests to the west, read data with the clock at the centre, derates and
# scan to the east.
set groups [list \
  [get_ports {ctl_* rst_n}] \
  [get_ports {rq_*}] \
  [ordered_ports rd_sig* 0 127] \
  [get_ports {rd_valid rd_norm* clk}] \
  [ordered_ports rd_sig* 128 255] \
  [get_ports {dr_*}] \
  [get_ports {scan_* test_mode}]]
place_south_cluster $groups $pin_pitch $width

insert_taps 0
report_stage $level floorplan
save_stage $level floorplan
