# global routing capacity kept back on each signal layer for detailed routing's vias and pin access
set route(adjustment) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# repair on global routes: setup and hold at both corners with the clock tree's margins
set route(setup_margin) 10
set route(hold_margin) 14
set route(sram_hold_margin) 19

# Port paths keep 10 ps of hold at the fast corner, because the top times the block flat, where hold
# has read up to 6 ps worse than in the block alone. The margin here is larger, since sign-off's own
# extraction has read port paths up to 6 ps worse than the flow's: scan_in[5] into a LUN queue read
# register at +8.8 ps, where the flow read over 14 ps (run record12). Release 1.1's ECO kept 21 ps at
# ports for the same reason.
set route(port_hold_margin) 21
set route(port_hold_buffer) BUFx2_ASAP7_75t_R

# detailed routing
set route(end_iteration) 64
