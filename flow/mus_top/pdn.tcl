source flow/mus_top/setup.tcl
open_stage $level floorplan

# The top's rows draw little current, so their M5 and M6 straps stand four
# and two times further apart than in the partitions. The M2 to M5 via stacks
# at every strap and rail blocked M3 and M4 in the crowded row: two thirds of
# the router's markers there after its first iterations touched the grid.
# M7 straps then reach the M8 and M9 mesh that carries the supply over the
# die, with the top's pins on M9. The M7 straps feed the partitions' M6
# pins: 10.8 um apart they left 2.13% of static drop at sign-off (top-run1,
# limit 2%), and 3.6 um apart the top's own IR check read a sixth less on the
# same bumps. M7 carries few signals at the top (70 of 443,962 tracks at
# global route), so the straps may take two fifths of it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 1.008
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6 -offset 2.0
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
