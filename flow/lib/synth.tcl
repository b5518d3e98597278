# Yosys, hierarchical by level: the level alone, flattened, its partitions
# and the SRAMs as black boxes.
proc synthesize {level args} {
  set blackboxes {}
  set async_reset 0
  foreach {option value} $args {
    switch -- $option {
      -blackboxes { set blackboxes $value }
      -async_reset { set async_reset $value }
      default { error "synthesize: unknown option $option" }
    }
  }
  set out build/$level
  set dont_use $::dont_use
  if {$async_reset} {
    set dont_use [lsearch -all -inline -not $dont_use DFFASRHQN*]
  }
  set dont_use_args {}
  foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
  }
  set lib_args {}
  foreach lib $::slow_libs {
    lappend lib_args -liberty $lib
  }

  # cells and macros as black boxes
  read_liberty -overwrite -setattr liberty_cell -lib {*}$::slow_libs {*}$::sram_libs

  # elaborate
  set slang_args [list --top $level -y rtl --libext .sv --keep-hierarchy --ignore-assertions \
    -D SYNTHESIS]
  foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
  }
  read_slang {*}$slang_args rtl/$level.sv
  setattr -unset init
  hierarchy -check -top $level

  # the make dependencies: the files that the modules came from
  set files {}
  foreach module [tee -q -s result.string select -list-mod =A:src] {
    lappend files [lindex [split [rtlil::get_attr -mod -string $module src] :] 0]
  }
  set depend [open $out/synth.d w]
  foreach file [lsort -unique $files] {
    puts $depend "$out/synth.v: build/hash/$file.md5"
  }
  close $depend

  # word level, flattened
  synth -flatten -top $level -run :fine
  opt -purge
  synth -top $level -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  chformal -remove
  delete t:\$print

  # registers keep the name of the signal they drive
  splitnets
  yosys rename -wire -suffix _reg t:\$_*DFF*
  opt_clean -purge

  # flops first, so that every one is a DFFHQN with its SDFH twin
  dfflibmap -liberty $::flop_lib {*}$dont_use_args
  opt
  setundef -zero

  # gates: RVT first, SLVT where the period needs it
  set constraints [open $out/abc.constr w]
  puts $constraints "set_driving_cell $::port_driver"
  puts $constraints "set_load 3.898"
  close $constraints
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $out/abc.constr -D $::clock_period

  splitnets
  opt_clean -purge

  # partitions keep their default parameters, so their instances carry none
  foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
      setparam -unset $name t:$module
    }
  }
  hilomap -singleton -hicell {*}$::tie_high -locell {*}$::tie_low
  insbuf -buf $::port_driver A Y

  # asynchronous-reset flops belong to the reset synchronizers alone
  select -assert-none t:DFFASRHQN* a:src=*mus_reset_sync.sv* %d

  tee -o $out/synth_check.rpt check
  check -assert -mapped
  foreach lib $::sram_libs {
    lappend lib_args -liberty $lib
  }
  tee -o $out/synth_stat.rpt stat {*}$lib_args
  set stat [tee -q -s result.string stat {*}$lib_args]
  report_synthesis $level $stat $out/synth.figures
  write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}

# Cells and area with and without the buffers that mapping added, and the
# SLVT share, from the statistics of the mapped netlist.
proc report_synthesis {level stat file} {
  set cells 0
  set area 0.0
  set buffers 0
  set buffer_area 0.0
  set slvt 0
  set macro_area 0.0
  foreach {line count cell_area cell} [regexp -all -inline -line {^\s+(\d+)\s+([0-9.E+-]+)\s+(\S+)$} $stat] {
    if {[string match fakeram* $cell]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
      continue
    }
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match BUF* $cell]} {
      incr buffers $count
      set buffer_area [expr {$buffer_area + $cell_area}]
    }
    if {[string match *_SL $cell]} {
      incr slvt $count
    }
  }
  set figures [format "%s synth: cells %d (%d without buffers), area %.1f um2 (%.1f without buffers), macros %.1f um2, slvt %.1f%%" \
    $level $cells [expr {$cells - $buffers}] $area [expr {$area - $buffer_area}] $macro_area \
    [expr {100.0 * $slvt / max($cells, 1)}]]
  if {$slvt > 0.32 * $cells} {
    append figures ", over the 32% SLVT limit"
  }
  puts $figures
  set out [open $file w]
  puts $out $figures
  close $out
}
