# Toulonet-AFS sign-off, base revision
include = ["signoff/afs.limits.toml", "signoff/afs.power.toml", "signoff/afs.common.toml"]
design = "design.json"

[files]
synth = "build/synth/afs.v"
def = "build/flow/08_final.def"
gds = "build/flow/afs.gds"
