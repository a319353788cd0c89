# one clock on every clock port, far too fast for the case's paths
create_clock -name clk_core -period 20 [get_ports {clk_core rxclk_h0 rxclk_h1}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
