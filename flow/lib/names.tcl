# Port buffers named after a bus bit carry brackets in their instance name,
# which the sign-off extraction cannot match to the netlist's escaped name.
proc rename_bracketed_instances {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {*[[]*} $name] && [string match *_port_buffer* $name]} {
      $inst rename [string map {[ _ ] {}} $name]
    }
  }
}
