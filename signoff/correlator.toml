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
