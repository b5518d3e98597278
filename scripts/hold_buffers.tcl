# LEVEL=sig_bank STAGE=grt [DB=file.odb] [OUT=file] openroad -exit -no_init -threads 2 scripts/hold_buffers.tcl

proc fail {message} {
  puts "hold buffers FAIL: $message"
  exit 1
}

foreach variable {LEVEL STAGE} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
source flow/$::env(LEVEL)/setup.tcl
set stage $::env(STAGE)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/$stage.odb"}]
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_partition {inst} {
  return [expr {[master_name $inst] in [partitions_of $::level]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# net_ends NET: its drivers and its loads, each a port or an instance pin.
# A bidirectional signal pin could be either, so it stops the trace.
proc net_ends {net} {
  set drivers {}
  set loads {}
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { lappend drivers [list port $bterm] }
      OUTPUT { lappend loads [list port $bterm] }
      default { error "port [$bterm getName] on [$net getName] is [$bterm getIoType]" }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$iterm getIoType] {
      INPUT { lappend loads [list pin $iterm] }
      OUTPUT { lappend drivers [list pin $iterm] }
      default { error "pin [pin_name $iterm] on [$net getName] is [$iterm getIoType]" }
    }
  }
  return [list $drivers $loads]
}

# buffer_pin BUFFER DIRECTION: its one input or output, connected
proc buffer_pin {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "[$inst getName] ([master_name $inst]) has [llength $pins] signal pins of direction $direction"
  }
  set pin [lindex $pins 0]
  if {[$pin getNet] eq "NULL"} {
    error "[pin_name $pin] is not connected"
  }
  return $pin
}

# chain_driver BUFFER: the port or pin that drives the buffer chain through
# BUFFER, going upstream through buffers
proc chain_driver {inst} {
  set seen [list $inst]
  while 1 {
    set net [[buffer_pin $inst INPUT] getNet]
    set drivers [lindex [net_ends $net] 0]
    if {[llength $drivers] != 1} {
      error "net [$net getName] before [$inst getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign $driver kind object
    if {$kind eq "port" || ![is_buffer [$object getInst]]} {
      return $driver
    }
    set inst [$object getInst]
    if {$inst in $seen} {
      error "buffers before [[lindex $seen 0] getName] form a loop at [$inst getName]"
    }
    lappend seen $inst
  }
}

# chain_sinks BUFFER: the ports and pins beyond the buffer tree that BUFFER
# drives, going downstream through buffers
proc chain_sinks {inst} {
  set sinks {}
  set seen [list $inst]
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      set output [buffer_pin $buffer OUTPUT]
      set net [$output getNet]
      lassign [net_ends $net] drivers loads
      if {[llength $drivers] != 1} {
        error "net [$net getName] after [$buffer getName] has [llength $drivers] drivers"
      }
      if {![llength $loads]} {
        error "net [$net getName] after [$buffer getName] has no load"
      }
      foreach load $loads {
        lassign $load kind object
        if {$kind eq "port" || ![is_buffer [$object getInst]]} {
          lappend sinks $load
        } elseif {[$object getInst] in $seen} {
          error "buffers after [$inst getName] form a loop at [[$object getInst] getName]"
        } else {
          lappend seen [$object getInst]
          lappend next [$object getInst]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# cause DRIVER SINKS: the first of the causes that applies
proc cause {driver sinks} {
  lassign $driver driver_kind driver_pin
  if {$driver_kind eq "port"} {
    return "input ports"
  }
  set pins {}
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      return "outputs"
    }
    lappend pins $object
  }
  foreach pin $pins {
    if {[is_partition [$pin getInst]]} {
      return "partition inputs"
    }
  }
  set driver_inst [$driver_pin getInst]
  if {[is_partition $driver_inst]} {
    return "partition outputs"
  }
  set from_flop [regexp {^(DFF|SDF|ASYNC_DFF)} [master_name $driver_inst]]
  foreach pin $pins {
    if {$from_flop && [string match SDFH* [master_name [$pin getInst]]]
        && [[$pin getMTerm] getName] eq "SI"} {
      return "scan links"
    }
  }
  foreach pin $pins {
    if {[string match ICG* [master_name [$pin getInst]]]
        && [[$pin getMTerm] getName] in {ENA SE}} {
      return "clock-gate enables"
    }
  }
  return "functional"
}

# hold buffers and their causes
set causes {"input ports" outputs "partition inputs" "partition outputs" "scan links"
  "clock-gate enables" functional}
set counts {}
foreach cause $causes {
  dict set counts $cause 0
}
set masters {}
set problems {}
set total 0
set instances 0
set cells 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
      && ![string match ENDCAP* [$master getType]] && ![regexp {^(DECAP|FILL|TAP)} [$master getName]]} {
    incr cells
  }

  # Hold repair names every buffer it inserts holdN. A buffer under any
  # other name that starts with hold means that the naming has changed, and
  # it fails; a design register may be named so (hold_active_reg).
  set name [$inst getName]
  if {![string match hold* $name] || ![regexp {^hold[0-9]+$} $name] && ![is_buffer $inst]} {
    continue
  }
  if {![regexp {^hold[0-9]+$} $name]} {
    lappend problems "$name ([$master getName]) does not follow the holdN name of hold repair"
    continue
  }
  if {![is_buffer $inst]} {
    lappend problems "$name is a [$master getName], not a buffer"
    continue
  }
  incr total
  if {[catch {cause [chain_driver $inst] [chain_sinks $inst]} result]} {
    lappend problems "$name: $result"
    continue
  }
  dict incr counts $result
  dict incr masters [list $result [regsub {_ASAP7_75t_} [$master getName] _]]
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "hold buffers FAIL: $problem"
  }
  fail "[llength $problems] hold buffers in $database cannot be classified"
}

# tables
set columns [concat level stage [lmap cause $causes { string map {" " _} $cause }] hold_buffers instances cells]
set row [list $level $stage]
foreach cause $causes {
  if {[string match partition* $cause] && ![llength [partitions_of $level]]} {
    lappend row -
  } else {
    lappend row [dict get $counts $cause]
  }
}
lappend row $total $instances $cells
set widths [lmap column $columns field $row { expr {max([string length $column], [string length $field])} }]
set text ""
foreach line [list $columns $row] {
  set fields {}
  foreach field $line width $widths {
    lappend fields [format "%-${width}s" $field]
  }
  append text [string trimright [join $fields " "]] \n
}

append text \n [format "%-20s %-12s %s" cause master hold_buffers] \n
foreach cause $causes {
  foreach key [lsort [dict keys $masters]] {
    lassign $key group master
    if {$group eq $cause} {
      append text [format "%-20s %-12s %d" $cause $master [dict get $masters $key]] \n
    }
  }
}

puts -nonewline $text
if {[info exists ::env(OUT)]} {
  set file [open $::env(OUT) w]
  puts -nonewline $file $text
  close $file
}
