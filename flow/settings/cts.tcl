# clock trees of LVT buffers, estimated on M5 rather than the platform's average clock wire
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(root) BUFx12f_ASAP7_75t_L
set cts(wire_layer) M5

# of the specification's 60 ps of skew, 20 are kept for routing
set cts(max_skew) 40

# SRAM clock gates join the register tree after it is built, beside the nearest leaf buffer of their
# clock; an 8x gate drives the 25 fF clock pin with about 25 ps of transition at TT
set cts(sram_clock_pin) clk
set cts(sram_gate) ICGx8DC_ASAP7_75t_L

# a clock with this many sinks or fewer gets its one buffer by hand
set cts(small_tree) 10

# Repair behind the tree: hold at both corners with 14 ps of margin, and 19 ps at SRAM inputs, so that
# the sign-off's 10 ps goal holds after extraction and the SRAM gates' own delay at FF
set repair(setup_margin) 0
set repair(hold_margin) 14
set repair(sram_hold_margin) 19

# the constraints' hold uncertainty, to which the SRAM inputs' extra margin is added while repair runs
set repair(hold_uncertainty) 8

# height of an SRAM's clock gate over the macro's top edge, in the row above its keep-out, in um
set cts(sram_gate_offset) 1.15

# An SRAM is aimed 10 ps before its leaf's registers on the placement's wire estimates, and moves one
# level up the tree while it is more than 5 ps later than that. Routed and extracted, the register
# leaves came out 20 to 40 ps faster than that estimate and the SRAM branches, one long wire into a
# gate, within 10 ps of it (runs t2 and t4).
set cts(sram_aim) -10
set cts(sram_late) 5
