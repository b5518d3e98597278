yosys -import
source flow/platform.tcl
source flow/lib/synth.tcl

synthesize correlator
