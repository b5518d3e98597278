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
