source flow/lib/constraints.tcl
source /opt/signoff/sdc.tcl
set mode [constraint_mode]
set shift [expr {$mode eq "shift"}]

# core clock
set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable: functional, or scan shift at 100 MHz
set_case_analysis $shift [get_ports scan_en]

# port drive and load; the timing views are written with the clock port
# undriven, since write_timing_model would count its drive into every arc
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The ports face the crossbar row and are registered on both sides. Outside,
# the 4:1 read select and the derate station sit beside the correlator's
# cluster, with a clock-to-output and a short row hop, and inside only the hop
# to the port register remains, so 60% of the period is given outside as in
# the banks.
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# Each input group's minimum is the top's earliest arrival less the margin
# that a rebuild of the top can move it, from the specification's Port
# budgets; the scan inputs keep 0.

# sequencer control and the synchronized reset
budget_inputs [get_ports {ctl_* rst_n}] $outside $budget 65

# read request and read data
budget_outputs [get_ports {rq_valid rq_user* rq_subband*}] $outside $budget
budget_inputs [get_ports {rd_valid rd_sig* rd_norm*}] $outside $budget 15

# derate out
budget_outputs [get_ports {dr_valid dr_user* dr_step* dr_exclude dr_last}] $outside $budget

# scan chains; test_mode has no load in a partition
budget_inputs [get_ports {scan_in* test_mode}] $outside $budget 0
budget_outputs [get_ports scan_out*] $outside $budget

# In functional mode scan_en is held low, so no register captures scan_in
# and its setup is not checked. The testbench asserts scan_en low in every
# functional run. Before the chains are stitched scan_in reaches nothing.
if {!$shift && [scan_inputs_stitched]} {
  set_false_path -setup -from [get_ports scan_in*]
}
