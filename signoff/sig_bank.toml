include = "signoff/sig_bank.limits.toml"
design = "designs/sig_bank.json"

[files]
synth = "build/sig_bank/synth.v"
odb = "build/sig_bank/final.odb"
gds = "build/sig_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sig_bank/sig_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sig_bank/sig_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location on the placed database; the RTL ties scan_out low"

# partition port budget: 60% of the period outside, registered on both
# sides; each input group's minimum stands on the top's earliest arrival
[[timing.port]]
name = "*"
input_pct = [6.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
input_pct = [2.0, 60.0]

[[timing.port]]
name = "fb_*"
input_pct = [2.0, 60.0]

[[timing.port]]
name = "rq_*"
input_pct = [5.5, 60.0]

[[timing.port]]
name = "dr_*"
input_pct = [6.0, 60.0]

[[timing.port]]
name = "ctl_*"
input_pct = [2.0, 60.0]

[[timing.port]]
name = "rst_n"
input_pct = [2.0, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 60.0]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every partition so that the LEF and RTL agree; only the top's clock mux reads it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the divided AXI clock at the top; a partition has no divided clock, and its port stands for the common test interface"
