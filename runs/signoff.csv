name,figure,value
correlator,bench_pass_cycles,16987
correlator,cell_area_um2,3854.65
correlator,core_area_um2,5671.04
correlator,die_area_um2,6017.6
correlator,excepted_endpoints,0
correlator,exceptions,1
correlator,hold_slack_ns,0.007645
correlator,period_ns,1
correlator,power_mw,14.0952
correlator,setup_slack_ns,0.029967
correlator,synth_cells,27104
correlator,timed_endpoints,11120
correlator,wire_length_um,116699
mus_top,bench_pass_cycles,16987
mus_top,cell_area_um2,2854.94
mus_top,core_area_um2,58923.3
mus_top,die_area_um2,60491.4
mus_top,excepted_endpoints,92
mus_top,exceptions,6
mus_top,hold_slack_ns,0.005874
mus_top,max_delays_ns,3
mus_top,period_ns,1
mus_top,power_mw,97.0866
mus_top,setup_slack_ns,0.016931
mus_top,synth_cells,11030
mus_top,timed_endpoints,21664
mus_top,wire_length_um,300789
sig_bank,bench_pass_cycles,16987
sig_bank,cell_area_um2,1985.08
sig_bank,core_area_um2,8942.79
sig_bank,die_area_um2,9359.34
sig_bank,excepted_endpoints,0
sig_bank,exceptions,1
sig_bank,hold_slack_ns,0.00568
sig_bank,period_ns,1
sig_bank,power_mw,19.5545
sig_bank,setup_slack_ns,0.006217
sig_bank,synth_cells,10550
sig_bank,timed_endpoints,11852
sig_bank,wire_length_um,117708
