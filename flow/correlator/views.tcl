source flow/correlator/setup.tcl
source flow/lib/backend.tcl

if {$::env(VIEW) eq "abstract"} {
  write_abstract $level
} else {
  write_corner_views $level $::env(VIEW)
}
