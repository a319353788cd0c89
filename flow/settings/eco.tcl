# repair on extracted parasitics after detailed routing, with the clock tree's hold margin
set eco(rounds) 3
set eco(setup_margin) 0
set eco(hold_margin) 14
set eco(sram_hold_margin) 19
