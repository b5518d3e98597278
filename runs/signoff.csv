name,figure,value
correlator,bench_pass_cycles,16987
correlator,cell_area_um2,3835.08
correlator,core_area_um2,5671.04
correlator,die_area_um2,6017.6
correlator,excepted_endpoints,12
correlator,exceptions,2
correlator,hold_slack_ns,0.010862
correlator,period_ns,1
correlator,power_mw,13.9009
correlator,setup_slack_ns,0.028487
correlator,synth_cells,27104
correlator,timed_endpoints,11108
correlator,wire_length_um,104598
mus_top,bench_pass_cycles,16987
mus_top,cell_area_um2,2712.27
mus_top,core_area_um2,58923.3
mus_top,die_area_um2,60491.4
mus_top,excepted_endpoints,474
mus_top,exceptions,7
mus_top,hold_slack_ns,0.003999
mus_top,max_delays_ns,3
mus_top,period_ns,1
mus_top,power_mw,96.7019
mus_top,setup_slack_ns,0.024018
mus_top,synth_cells,11416
mus_top,timed_endpoints,21255
mus_top,wire_length_um,282450
sig_bank,bench_pass_cycles,16987
sig_bank,cell_area_um2,1913.51
sig_bank,core_area_um2,8942.79
sig_bank,die_area_um2,9359.34
sig_bank,excepted_endpoints,10
sig_bank,exceptions,2
sig_bank,hold_slack_ns,0.005357
sig_bank,period_ns,1
sig_bank,power_mw,19.5053
sig_bank,setup_slack_ns,0.021583
sig_bank,synth_cells,10550
sig_bank,timed_endpoints,11842
sig_bank,wire_length_um,105114
