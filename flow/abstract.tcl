source flow/$::env(LEVEL)/setup.tcl

if {![info exists ::env(VIEW)]} {
  # The partition owns M1 to its top layer over the whole outline, so the
  # abstract blocks them all and leaves the layers above to the top.
  read_db build/$level/pdn.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set top_number [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set number [$layer getRoutingLevel]
    if {$number >= 1 && $number <= $top_number} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
} else {
  # The placed block has no clock tree yet, and its bare clock net would put
  # nanoseconds of latency and a picofarad on the clock pin. A tree built in
  # this session alone gives the view a realistic insertion delay and pin
  # load. The clock port's driving cell is left out, since the view would
  # count it into every arc.
  open_stage $level place -corner $::env(VIEW)
  set_input_transition 0 [get_ports clk]
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  estimate_parasitics -placement
  report_clock_latency -clock clk > build/$level/reports/abstract_$::env(VIEW).latency.rpt
  write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level \
    build/$level/${level}_$::env(VIEW).lib
}
