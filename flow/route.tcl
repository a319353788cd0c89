source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/procs.tcl
file mkdir $reports/route

set ::clock_tree_built 1
load_stage $build/6_cts.odb $corners

set block [ord::get_db_block]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}

# global route, with the M7 bands of the floorplan as obstructions
global_route -congestion_report_file $reports/route/congestion.rpt -verbose

# repair on the global routes, then route again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
sram_hold_extra [expr {$route(sram_hold_margin) - $route(hold_margin)}]
repair_timing -hold -hold_margin $route(hold_margin)
sram_hold_extra 0
pad_port_hold $route(port_hold_margin) fast $route(port_hold_buffer) $reports/route/port_hold.rpt
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route/congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports $reports/route
file rename -force $reports/route/timing.rpt $reports/route/timing_global.rpt

# The kit's technology LEF has no antenna rules, so the check finds nothing and the repair has nothing
# to do; both stay for a kit that has them.
set antennas [check_antennas -report_file $reports/route/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas {} -jumper_only
}

detailed_route -output_drc $reports/route/drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [count_markers $reports/route/drc.rpt]

write_stage 7_route
write_verilog $build/7_route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
write_timing_reports $reports/route
write_hold_groups $reports/route/hold_groups.rpt fast
write_route_summary $reports/route $violations
write_clock_reports $reports/route
