source flow/settings/platform.tcl
source flow/settings/eco_metal.tcl
source flow/settings/route.tcl
set folder $reports/eco_metal
set_thread_count $threads

# The scratch design: only the changed branches are nets to route, every other wire near them is a
# special wire that the router keeps out of, and the held masks are out of reach.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(ECO_SCRATCH)

# A net that gains a branch holds its own wiring as special wires, which the reader takes as a special
# net, so it is made a signal net again: the router then connects its pins to each other and treats
# the held wires as its own.
set block [ord::get_db_block]
set names [open $::env(ECO_SCRATCH).nets]
foreach name [split [string trim [read $names]] \n] {
  [$block findNet $name] clearSpecial
}
close $names

set_routing_layers -signal $eco(layers)
global_route -verbose
detailed_route -output_drc $folder/scratch_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
write_def $::env(ECO_SCRATCH_ROUTED)

