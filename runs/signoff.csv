name,figure,value
correlator,bench_pass_cycles,16987
correlator,cell_area_um2,3861.4
correlator,core_area_um2,5671.04
correlator,die_area_um2,6017.6
correlator,excepted_endpoints,0
correlator,exceptions,1
correlator,hold_slack_ns,0.007314
correlator,period_ns,1
correlator,power_mw,14.1183
correlator,setup_slack_ns,-0.003495
correlator,synth_cells,27104
correlator,timed_endpoints,11120
correlator,wire_length_um,116878
