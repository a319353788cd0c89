source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/procs.tcl
file mkdir $reports/eco

set ::clock_tree_built 1
load_stage $build/7_route.odb $corners
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# last setup, hold and limit misses on extracted parasitics; each round routes and extracts again
sram_hold_extra [expr {$eco(sram_hold_margin) - $eco(hold_margin)}]
source $::env(ROUTED_REPAIR)
sram_hold_extra 0
check_placement -verbose

drt::check_drc -output_file $reports/eco/drc.rpt
set violations [count_markers $reports/eco/drc.rpt]

write_stage 7_eco
write_verilog $build/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
write_timing_reports $reports/eco
write_hold_groups $reports/eco/hold_groups.rpt fast
write_route_summary $reports/eco $violations
write_clock_reports $reports/eco
