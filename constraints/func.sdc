# clk_core at 1.3 GHz. Setting core_period_ps before this file is read times the block at a slower
# PLL setting (851 for 1.175 GHz).
if {![info exists core_period_ps]} {
  set core_period_ps 769
}
set period(clk_core) $core_period_ps
set period(rxclk_h0) 3429
set period(rxclk_h1) 3429
set period(rxclk_d0) 3429
set period(rxclk_d1) 3429
set period(clk_reg) 8000

source constraints/clocks.sdc

# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers free
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
