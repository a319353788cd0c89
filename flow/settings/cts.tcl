# clock trees of LVT buffers, estimated on M5 rather than the platform's average clock wire
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(root) BUFx12f_ASAP7_75t_L
set cts(wire_layer) M5

# of the specification's 60 ps of skew, 20 are kept for routing
set cts(max_skew) 40

# each SRAM's clock gate, over its clock pin; an 8x gate drives the 25 fF pin with about 25 ps of
# transition at TT
set cts(sram_clock_pin) clk
set cts(sram_gate) ICGx8DC_ASAP7_75t_L

# a clock with this many sinks or fewer gets its one buffer by hand
set cts(small_tree) 10

# Repair behind the tree: hold at both corners with 14 ps of margin, and 19 ps at SRAM inputs, so that
# the sign-off's 10 ps goal holds after extraction and the SRAM gates' own delay at FF. Setup keeps
# 10 ps, 15 ps after routing, because at 769 ps sign-off read the worst port path 0.4 to 4.9 ps worse
# than the flow.
set repair(setup_margin) 10
set repair(hold_margin) 14
set repair(sram_hold_margin) 19

# the constraints' hold uncertainty, to which the SRAM inputs' extra margin is added while repair runs
set repair(hold_uncertainty) 8

# height of an SRAM's clock gate over the macro's top edge, in the row above its keep-out, in um
set cts(sram_gate_offset) 1.15
