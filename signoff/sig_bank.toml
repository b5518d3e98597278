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
