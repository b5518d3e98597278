source flow/platform.tcl

set copies {sig_bank {u_bank0 u_bank1 u_bank2 u_bank3} correlator u_corr}
set library_corner {slow SS fast FF typical TT}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set no_spef [string is true -strict [setting NO_SPEF 0]]

# Levels named in MISSING_SPEF may go without parasitics where their SPEF
# does not exist yet, for development only. Every other missing SPEF fails.
set missing_spef [setting MISSING_SPEF {}]

proc work_folder {check} {
  set work [setting WORK build/checks/$check]
  file mkdir $work
  return $work
}

# Without parasitics the synthesized netlists are timed, with ideal clocks.
proc netlist {level} {
  set default [expr {$::no_spef ? "build/$level/synth.v" : "build/$level/final.v"}]
  return [setting NETLIST_$level $default]
}

# The flow extracts every corner with the kit's one set of rules and writes
# no typical SPEF, so the typical corner reads the slow corner's.
proc spef {level corner} {
  set extracted [expr {$corner eq "typical" ? "slow" : $corner}]
  return [setting SPEF_${level}_$corner build/$level/final_$extracted.spef]
}

# levels without parasitics at the given corners
proc unextracted {corners} {
  if {$::no_spef} {
    return {mus_top sig_bank correlator}
  }
  set levels {}
  foreach level $::missing_spef {
    foreach corner $corners {
      if {![file exists [spef $level $corner]] && $level ni $levels} {
        lappend levels $level
      }
    }
  }
  return $levels
}

proc parasitics_note {corners} {
  set levels [unextracted $corners]
  if {$::no_spef} {
    return "without parasitics"
  } elseif {[llength $levels]} {
    return "with extracted parasitics, none for [join $levels {, }]"
  }
  return "with extracted parasitics"
}

# run_session SCRIPT LOG VARIABLES: the script in an sta session of its own
# with the given environment, its exit status and its log. A session that
# hangs is stopped after an hour and fails.
proc run_session {script log variables} {
  set status [catch {exec timeout 3600 env {*}$variables sta -no_init -exit $script > $log 2>@1}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [list $status $text]
}

# The top's port budgets count from the clock arrival at a reference
# register, the one nearest the mean arrival over the top's registers
# (at_mean_arrival). In the top's own session, where the partitions are
# blocks, that mean is over the top's registers alone; read flat, it would be
# over every register of both levels, and chose a register inside bank 1
# whose clock arrives 8.3 ps before the top's reference at FF (run
# top-run4). So the flat and view sessions read the top's constraints of
# the mode and corner as the top's own session writes them
# (scripts/write_mode_sdc.tcl), with its reference registers fixed.
# write_top_constraints WORK MODE CORNER: PASS and the file, or FAIL and a
# line that says why.
proc write_top_constraints {work mode corner} {
  set sdc $work/mus_top_${mode}_$corner.sdc
  set log $work/mus_top_${mode}_${corner}_sdc.log
  file delete $sdc
  set status [catch {exec timeout 1800 env LEVEL=mus_top MODE=$mode CORNER=$corner OUT=$sdc NUM_CORES=4 \
                       openroad -exit -no_init -no_splash scripts/write_mode_sdc.tcl > $log 2>@1}]
  if {$status || ![file exists $sdc] || [file size $sdc] == 0} {
    return [list FAIL "flat $mode $corner: FAIL, the top's constraints were not written (see $log)"]
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp -- {-reference_pin} $text]} {
    return [list FAIL "flat $mode $corner: FAIL, $sdc names no reference register"]
  }
  return [list PASS $sdc]
}

# The top's constraints for flat timing: as written by write_top_constraints,
# or without parasitics (ideal clocks, no reference register) the top's own
# file. A session with parasitics that is given no written file stops.
proc top_constraints {} {
  if {$::no_spef} {
    return flow/mus_top/mus_top.sdc
  }
  if {![info exists ::env(TOP_SDC)]} {
    puts "flat: FAIL, no written constraints of the top were given (TOP_SDC)"
    exit 1
  }
  return $::env(TOP_SDC)
}

# Both levels flat at one corner, with the top's constraints in one mode. A
# missing file stops the session with a FAIL line under its name.
proc read_flat_design {name corner mode {sdc flow/mus_top/mus_top.sdc}} {
  foreach lib [concat [corner_libs [dict get $::library_corner $corner]] $::sram_libs] {
    read_liberty $lib
  }
  foreach level {mus_top sig_bank correlator} {
    if {![file exists [netlist $level]]} {
      puts "$name: FAIL, [netlist $level] is missing"
      exit 1
    }
    read_verilog [netlist $level]
  }
  link_design mus_top

  if {!$::no_spef} {
    set skipped [unextracted $corner]
    foreach level {mus_top sig_bank correlator} {
      if {![file exists [spef $level $corner]] && $level ni $skipped} {
        puts "$name: FAIL, [spef $level $corner] is missing"
        exit 1
      }
    }
    if {"mus_top" ni $skipped} {
      read_spef [spef mus_top $corner]
    }
    dict for {level instances} $::copies {
      if {$level ni $skipped} {
        foreach instance $instances {
          read_spef -path $instance [spef $level $corner]
        }
      }
    }
  }

  # The top's constraints hold the ports and clocks. The SRAMs have a typical
  # view only, so they take the banks' wider derate here as well.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built [expr {!$::no_spef}]
  read_sdc $sdc
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# partition_of PIN: the partition copy that holds a pin, that is the top's
# hierarchical instance around it, or top for a port or a cell of the top
proc partition_of {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set top [sta::top_instance]
  set instance [$pin instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  return [expr {[$instance is_leaf] ? "top" : [get_full_name $instance]}]
}

# Partition views by corner, late or early, as the top's flow writes them.
proc view {level corner side} {
  set name ${level}_$corner[expr {$side eq "early" ? "_early" : ""}]
  return [setting VIEW_$name build/$level/$name.lib]
}

# The top alone at one corner, with each partition as its views, the late
# one for late paths and the early one for early paths, and the top's
# constraints in one mode. A missing file stops the session with a FAIL line
# under its name.
proc read_view_design {name corner mode {sdc flow/mus_top/mus_top.sdc}} {
  set files [list [netlist mus_top]]
  foreach level [dict keys $::copies] {
    lappend files [view $level $corner late] [view $level $corner early]
  }
  set extracted [expr {!$::no_spef && "mus_top" ni [unextracted $corner]}]
  if {$extracted} {
    lappend files [spef mus_top $corner]
  }
  set absent {}
  foreach file $files {
    if {![file exists $file]} {
      lappend absent $file
    }
  }
  if {[llength $absent]} {
    puts "$name: FAIL, [join $absent {, }] [expr {[llength $absent] > 1 ? "are" : "is"}] missing"
    exit 1
  }

  foreach lib [concat [corner_libs [dict get $::library_corner $corner]] $::sram_libs] {
    read_liberty $lib
  }

  # The timer takes the late view's arc wherever the early view lacks one,
  # with only a warning, so a pair of views that differ stops the session.
  foreach level [dict keys $::copies] {
    read_liberty -max [view $level $corner late]
    sta::redirect_string_begin
    read_liberty -min [view $level $corner early]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    set unmatched [regexp -all -line {not found in cell} $said]
    if {$unmatched} {
      puts "$name: FAIL, [view $level $corner early] lacks $unmatched arcs or pins of [view $level $corner late]"
      exit 1
    }
  }

  read_verilog [netlist mus_top]
  link_design mus_top
  if {$extracted} {
    read_spef [spef mus_top $corner]
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built [expr {!$::no_spef}]
  read_sdc $sdc
  # The views carry their own variation, so the top's constraints set their
  # derate to 1.0; write_sdc does not write a derate of library cells.
  set views [get_lib_cells -quiet {sig_bank_*/sig_bank correlator_*/correlator}]
  if {[llength $views] != 4} {
    puts "$name: FAIL, [llength $views] partition view cells found for their derate, not 4"
    exit 1
  }
  set_timing_derate -early -cell_delay 1.0 $views
  set_timing_derate -late -cell_delay 1.0 $views
}

# worst_path SIDE ARGS: slack, startpoint and endpoint of the worst path that
# find_timing_paths finds with ARGS, or nothing where there is none
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# port groups of each partition by the prefixes of their ports
set port_groups {
  sig_bank {
    {csi write} wr_ feedback fb_ {read request} rq_ {read data} rd_ {derate in} dr_
    {metric out} mt_ {control and reset} {ctl_ rst_n} scan {scan_ test_mode}
  }
  correlator {
    {control and reset} {ctl_ rst_n} {read request} rq_ {read data} rd_ {derate out} dr_
    scan {scan_ test_mode}
  }
}

# The worst setup and hold path through the pins of each port group of each
# partition copy, by "copy group" in table order, or "no copy" or "no pin"
# in place of the two. The port patterns are read from each partition's
# constraints, and each must fall into one group. Whatever doesn't match is
# added to the list named by problems_name.
proc port_group_paths {problems_name} {
  upvar $problems_name problems
  set rows {}
  dict for {level groups} $::port_groups {
    set channel [open flow/$level/$level.sdc]
    set text [read $channel]
    close $channel
    set patterns {}
    foreach {call ports} [regexp -all -inline {budget_(?:inputs|outputs)\s+\[get_ports\s+\{?([^\]\}]*)} $text] {
      foreach pattern $ports {
        set found ""
        dict for {group prefixes} $groups {
          foreach prefix $prefixes {
            if {[string match $prefix* $pattern]} {
              set found $group
            }
          }
        }
        if {$found eq ""} {
          lappend problems "budgets: $pattern of $level.sdc is in no port group"
        } else {
          dict lappend patterns $found $pattern
        }
      }
    }
    dict for {group prefixes} $groups {
      if {![dict exists $patterns $group]} {
        lappend problems "budgets: $level.sdc budgets no port of $group"
        dict set patterns $group {}
      }
    }

    foreach instance [dict get $::copies $level] {
      if {![llength [get_cells -quiet $instance]]} {
        dict set rows $instance "no copy"
        continue
      }
      dict for {group prefixes} $groups {
        set pins {}
        foreach pattern [dict get $patterns $group] {
          set matched [get_pins -quiet $instance/$pattern]
          if {![llength $matched]} {
            lappend problems "budgets: no pin $instance/$pattern"
          }
          lappend pins {*}$matched
        }
        if {![llength $pins]} {
          dict set rows "$instance $group" "no pin"
          continue
        }
        foreach {side label} {max setup min hold} {
          dict set rows "$instance $group" $label [worst_path $side -through $pins]
        }
      }
    }
  }
  return $rows
}
