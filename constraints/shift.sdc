foreach clock {clk_core rxclk_h0 rxclk_h1 rxclk_d0 rxclk_d1 clk_reg} {
  set period($clock) 5000
}

source constraints/clocks.sdc

# shift mode: every scan flop loads from its chain, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: every synchronized reset held inactive
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
