include = "signoff/mus_top.limits.toml"
design = "designs/mus_top.json"
patience = 4

[files]
synth = "build/mus_top/synth.v"
odb = "build/mus_top/final.odb"
gds = "build/mus_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/mus_top/mus_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mus_top/mus_top.sdc"]

# scan ports: functional mode holds scan_en low, so they only need a budget
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# hardened partitions; their views are the partitions' own builds
[[macro]]
name = "sig_bank"

[[macro]]
name = "correlator"

# shift mode keeps the functional budgets of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
