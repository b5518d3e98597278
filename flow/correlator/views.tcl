source flow/correlator/setup.tcl
source flow/lib/backend.tcl
source flow/lib/views.tcl

if {$::env(VIEW) eq "abstract"} {
  write_abstract $level
} else {
  write_partition_view $level $::env(VIEW)
}
