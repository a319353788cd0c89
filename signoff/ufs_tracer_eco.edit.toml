# The nets whose pins the metal-only edit changed, counted by flow/eco_metal.tcl on the edited layout
# (build/eco/reports/eco_metal/edit.toml). Only these nets may be routed again. make signoff stops
# when this copy differs from the one that the edit gives: copy the new one here after a change of
# the edit.
[[goal]]
figure = "nets_rerouted"
max = 94
