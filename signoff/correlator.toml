include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

[files]
synth = "build/correlator/synth.v"
odb = "build/correlator/final.odb"
gds = "build/correlator/final.gds"

[[mode]]
name = "func"
sdc = ["flow/correlator/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/correlator/correlator.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location on the placed database; the RTL ties scan_out low"

# partition port budget: 60% of the period outside, registered on both
# sides; each input group's minimum stands on the top's earliest arrival
[[timing.port]]
name = "*"
input_pct = [6.5, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_pct = [6.5, 60.0]

[[timing.port]]
name = "rst_n"
input_pct = [6.5, 60.0]

[[timing.port]]
name = "rd_*"
input_pct = [1.5, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 60.0]

# Parallel signatures of unequal norms at the top's ports, each pair excluded
# by the exact test P = Nc Nm alone, with the top around the correlator as in
# the design's own bench
[[extra_bench]]
top = "parallel_tb"
files = ["rtl/mus_top.sv", "rtl/top_*.sv", "rtl/mus_clock_wrapper.sv", "rtl/mus_sync.sv", "rtl/mus_reset_sync.sv",
         "rtl/sig_bank.sv", "rtl/bank_*.sv", "rtl/mus_sram_*.sv",
         "model/mus_model_pkg.sv", "tb/mus_bench_pkg.sv", "tests/parallel_tb.sv"]
inc = ["tests"]
plusargs = [""]

# the banks' macros, which the top's bench simulates around the correlator
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every partition so that the LEF and RTL agree; only the top's clock mux reads it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the divided AXI clock at the top; a partition has no divided clock, and its port stands for the common test interface"
