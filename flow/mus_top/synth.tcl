yosys -import
source flow/platform.tcl
source flow/lib/synth.tcl

synthesize mus_top -blackboxes {sig_bank correlator} -async_reset 1
