include = ["signoff/dbf.limits.toml", "signoff/dbf_common.toml"]
design = "design.json"
patience = 3

# The flow's build folder; a working run elsewhere names its own with -D build=...
[vars]
build = "build/dbf"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
