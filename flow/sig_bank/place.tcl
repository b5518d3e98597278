source flow/sig_bank/setup.tcl
open_stage $level pdn
set_level_layers $top_layer

place_level $place_density
report_stage $level place
save_stage $level place
