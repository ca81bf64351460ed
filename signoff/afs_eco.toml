# Toulonet-AFS sign-off, ECO revision with the channel guard
include = ["signoff/afs_eco.limits.toml", "signoff/afs.power.toml", "signoff/afs.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/afs.v"
def = "build/eco/flow/08_final.def"
gds = "build/eco/flow/afs.gds"

# The ECO is a script on the base's final layout, which keeps its ports, pins, outline and
# clock tree. The new flops join existing leaf clock nets, so the tree gains sinks and no cell.
[frozen]
start = "build/flow/08_final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
except = ["u_csr.guard*", "u_csr.programmed_threshold*"]
reason = "the guard field (u_csr.guard, four flops) and the threshold as written (u_csr.programmed_threshold, seven flops), which CHANNEL_CONTROL reads back while u_csr.threshold now holds the guarded sum, are new registers of the ECO, each connected to the leaf clock net of its nearest flop on the same clock"

# At most 250 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250
