# Experiment min-budget-2 (runs/runs.rst, section Minimum input budgets):
# the earliest data arrival at each partition input pin in the routed top,
# one corner and mode a session, with the partitions' views and the top's
# extracted parasitics. Writes "pin arrival_ps slack_ps startpoint" to OUT.
#   CORNER=fast MODE=func OUT=min_fast_func.txt NUM_CORES=2 \
#     openroad -exit -no_init -threads 2 runs/experiments/min_arrival.tcl
# STAGE and SPEF read another routed stage (dev-1: eco_setup and its
# eco_setup.spef), and LATENCY then names the latency report to write
# (functional mode only, where axi_clk is defined).
source flow/mus_top/setup.tcl
source flow/lib/backend.tcl
source flow/lib/views.tcl
set corner $::env(CORNER)
set SIGNOFF_MODE $::env(MODE)
read_view_libraries $corner
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db build/$level/$stage.odb
read_partition_views $corner
set_dont_use $dont_use
set clock_tree_built 1
read_sdc flow/$level/$level.sdc
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/$level/final_$corner.spef"}]
if {[info exists ::env(LATENCY)]} {
  report_top_latency $::env(LATENCY)
}
set pins {}
foreach inst [get_cells -filter "ref_name =~ sig_bank || ref_name =~ correlator" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
}
if {![llength $pins]} {
  error "no partition input pin found"
}
set out [open $::env(OUT) w]
foreach pin $pins {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    puts $out "[get_full_name $pin] none"
    continue
  }
  set path [lindex $paths 0]
  # times come in the constraints' unit, ps
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $out [format "%s %.1f %.1f %s" [get_full_name $pin] $arrival [get_property $path slack] \
               [get_full_name [get_property $path startpoint]]]
}
close $out
puts "pins [llength $pins], written to $::env(OUT)"
