source flow/mus_top/setup.tcl
open_stage $level pdn -abstract_timing
set_level_layers $top_layer

place_level $place_density
report_stage $level place
save_stage $level place
