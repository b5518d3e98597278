# The mode that signoff names, func by default.
proc constraint_mode {} {
  if {[info exists ::SIGNOFF_MODE]} {
    return $::SIGNOFF_MODE
  }
  if {[info exists ::env(SIGNOFF_MODE)]} {
    return $::env(SIGNOFF_MODE)
  }
  return func
}

# Input and output budgets: the share of the period that lies outside the
# level, from the mean clock arrival at its registers, and an input's
# earliest arrival.
proc budget_inputs {ports outside budget {early 0}} {
  if {![llength $ports]} {
    error "an input budget names no port"
  }
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min $early $ports
}

proc budget_outputs {ports outside budget} {
  if {![llength $ports]} {
    error "an output budget names no port"
  }
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Whether the scan chains are stitched, so that some scan input has a load:
# before the scan stage the inputs reach nothing.
proc scan_inputs_stitched {} {
  foreach port [get_ports scan_in*] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]]} {
      return 1
    }
  }
  return 0
}
