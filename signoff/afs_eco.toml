# Toulonet-AFS sign-off, ECO revision with the channel guard
include = ["signoff/afs_eco.limits.toml", "signoff/afs.power.toml", "signoff/afs.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/afs.v"
def = "build/eco/flow/08_final.def"
gds = "build/eco/flow/afs.gds"

# The ECO binds spare cells of the base by a change of metal and vias alone, so the base's cells,
# their places, the fill and li1 stay as they were, with its ports, pins, outline and clock tree.
# The bound spare flops keep their names, and they were clock tree sinks in the base already.
[frozen]
start = "build/flow/08_final.def"
keep = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["li1"]
except = ["u_csr.guard*", "u_csr.threshold_copy*", "spare_*_sdfrtp_*"]
reason = "the guard field (u_csr.guard, four flops) and the copy of the ready level that the change compare reads (u_csr.threshold_copy, seven flops) are bound to spare flops of the base, which keep their names and places. Their new output nets take contacts from met1 to the flops' pins, and the spare output nets that the binding removes (spare_*_sdfrtp_*_q) lose theirs, which changes no mask"

# At most 250 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250
