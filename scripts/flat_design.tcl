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

# Both levels flat at one corner, with the top's constraints in one mode. A
# missing file stops the session with a FAIL line under its name.
proc read_flat_design {name corner mode} {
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
  read_sdc flow/mus_top/mus_top.sdc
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
