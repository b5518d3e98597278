source flow/mus_top/setup.tcl
open_stage $level floorplan

# The top's rows take the partitions' grid, then M7 straps to the M8 and M9
# mesh that carries the supply over the die, with the top's pins on M9. M7
# straps are kept narrow and sparse, since M7 also carries the top's
# north-south signals over the partitions.
cell_grid M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
# V6 between wide straps needs the wider cut pitch of the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the deck's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 supply pins take the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [partitions_of $level] \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $level pdn
