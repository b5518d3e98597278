source flow/correlator/setup.tcl
open_stage $level floorplan

# supply pins on M6, for the top to reach from M7
cell_grid M6
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $level pdn
