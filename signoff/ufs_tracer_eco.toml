include = ["signoff/ufs_tracer.limits.toml", "signoff/bumps.toml", "signoff/ufs_tracer.common.toml",
           "signoff/ufs_tracer_eco.frozen.toml"]
design = "eco/design.json"

# Release 1.1: the functional ECO of the control-frame counts on the released layout. The design is the
# patched copy of the sources, and the netlist is the patched copy's synthesis.
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The released final layout stays as it was, but for the registers that the patch removes or adds and the
# gates of the removed cones, which the included list names. Fillers give way to the new cells.
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pin_order", "pins", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the patch removes the control-frame queue of each frame decoder (56 registers each) and the gates of its cones, and adds one register in each frame decoder and two in the register bank for control-frame pairs; the removed registers leave the clock tree and the new ones join its leaves"

# every hold path keeps 10 ps at every corner, because flat timing at the top reads hold inside a
# block some picoseconds worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Bounds from the patch and the hold repair, which the ECO's run record derives: 719 cells of the changed
# cones and new registers and about 1,600 hold buffers, with a tenth of the buffers in hand; the 112
# registers of the queues and the 741 gates of their cones; no released cell moves; the patch's nets,
# two for each hold buffer and the nets that the router moves beside them, with a tenth in hand.
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000
