include = ["signoff/ufs_tracer.limits.toml", "signoff/bumps.toml", "signoff/ufs_tracer.common.toml",
           "signoff/ufs_tracer_eco.edit.toml"]
design = "eco/design.json"

# Release 1.5.1: the frame decoders' hold rules changed in the metal and via layers of release 1.5's
# layout. The design is the patched copy of the sources, and the netlist is that copy's synthesis.
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change: the edit rewires the frame decoders' hold rules onto the spare cells that the flow has placed since release 1.4, so every cell, place, fill cell and clock tree sink stands, and only branches on M1 to M5 are cut or added, so that the masks from V5 up, the top's M7 among them, are reused"

# No cell is added, removed, moved or resized, nor swapped in threshold, because the base layers are
# reused. A timing miss is met by another choice of spares or by a spare buffer.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
