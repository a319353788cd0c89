# repair on extracted parasitics after detailed routing, with the clock tree's hold margin and 15 ps
# of setup margin
set eco(rounds) 3
set eco(setup_margin) 15
set eco(hold_margin) 14
set eco(sram_hold_margin) 19
