# LEVEL=sig_bank MODE=func CORNER=slow openroad -exit -no_init scripts/write_mode_sdc.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/backend.tcl
source flow/lib/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

# The constraints as the level reads them in one mode, with the port budgets
# written against the reference register that they name.
read_view_libraries $corner
read_db build/$level/final.odb
if {[llength [partitions_of $level]]} {
  read_partition_views $corner
}
# The parasitics come first: the reference register is the one nearest the
# mean clock arrival when the constraints are read, and without them that
# arrival is the unrouted one (in shift mode at FF the top's reference moved
# from u_reset.axi_clk_stage_q_reg, 217.1 ps, to
# u_reset.axi_rst_clk_sync_n_reg, run top-run4).
set clock_tree_built 1
set SIGNOFF_MODE $mode
read_spef build/$level/final_$corner.spef
read_sdc flow/$level/$level.sdc
write_sdc -no_timestamp $out
puts "$level $mode: [llength [all_inputs]] inputs, [llength [all_clocks]] clocks, written to $out"
