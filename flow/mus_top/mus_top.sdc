source flow/lib/constraints.tcl
source /opt/signoff/sdc.tcl
set mode [constraint_mode]
set shift [expr {$mode eq "shift"}]

# core clock
set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]

# scan enable: functional, or scan shift at 100 MHz
set_case_analysis $shift [get_ports scan_en]
# test_mode selects clk in place of the divided clock at u_axi_clk_mux
set_case_analysis $shift [get_ports test_mode]

# axi clock, forwarded on axi_clk_out for the neighbour to time the AXI4-Lite port
if {!$shift} {
  # clk divided by two, defined at the test-mode mux after the divider flop
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clocks.u_axi_clk_mux/Y]
  # the forwarded copy of axi_clk
  create_generated_clock -name axi_clk_out -source [get_pins u_clocks.u_axi_clk_mux/Y] \
    -combinational [get_ports axi_clk_out]
} else {
  # In shift the mux passes clk itself. The copy is taken from the clk port,
  # since a source on the mux output, which no clock defines in this mode,
  # leaves OpenSTA searching without end.
  create_generated_clock -name axi_clk_out -source [get_ports clk] \
    -combinational [get_ports axi_clk_out]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The partitions' timing views carry their own on-chip variation, measured
# in their own timing: the late view for late paths, the early view for
# early ones.
set partition_views [get_lib_cells -quiet {sig_bank_*/sig_bank correlator_*/correlator}]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 1.0 $partition_views
  set_timing_derate -late -cell_delay 1.0 $partition_views
}

set outside [at_mean_arrival clk]

# csi write
budget_inputs [get_ports {csi_valid csi_user* csi_subband* csi_rate* csi_sig*}] $outside 450
budget_outputs [get_ports csi_ready] $outside 450

# feedback
budget_inputs [get_ports {fb_valid fb_user* fb_subband* fb_rate*}] $outside 400
budget_outputs [get_ports fb_ready] $outside 400

# schedule result
budget_inputs [get_ports res_ready] $outside 450
budget_outputs [get_ports {res_valid res_subband* res_layer_valid* res_user* res_metric*}] \
  $outside 450

# axi4-lite, against the pin of the forwarded clock
set forwarded [list -clock axi_clk_out]
budget_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}] $forwarded 1000
budget_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}] $forwarded 1000

# scan chains: the tester is given 40% of the shift period on either side
set scan_budget [expr {0.4 * $period}]
budget_inputs [get_ports scan_in*] $outside $scan_budget
budget_outputs [get_ports scan_out*] $outside $scan_budget

# In functional mode scan_en is held low, so no register captures scan_in
# and its setup is not checked. The testbench asserts scan_en low in every
# functional run.
if {!$shift} {
  set_false_path -setup -from [get_ports scan_in*]
}

# In shift mode scan_en is held high, so every scan flop takes SI, and the
# functional inputs reach only D pins of flops and data pins of the
# partitions and memories, whose state the chains neither carry nor need.
# The scan shift check holds these ports at X through the whole shift and
# fails unless every chain still flushes clean (tests/scan_shift_tb.sv).
if {$shift} {
  set_false_path -from [get_ports {csi_valid csi_user* csi_subband* csi_rate* csi_sig*
    fb_valid fb_user* fb_subband* fb_rate* res_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata*
    s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
}

# Both resets assert asynchronously. Each reaches its reset synchronizers and,
# through one gate, the valid and ready outputs of its domain, so the path is
# bounded to one period of that domain's clock and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
