set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $::env(THREADS)

# slow corner, LVT first so that flops take it
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, since the first library sets the units
foreach macro $::env(MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

# the platform's bars, flops without a scan twin, and flops and clock gates off LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_R ICG*_SL DFFHQx4* DFFLQx4* DFFLQN*_R DFFLQN*_SL DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# registers pair by name with the RTL, equal ones stay apart (timestamp copies, synchronizers)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the window table and the lane buffers are flops by design
set_memory_limit 16384

set parameters {}
foreach {name value} $::env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $top {*}$parameters {*}$::env(DESIGN_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates from the load enables of groups of 8 to 32 registers, each group small enough for one
# gate to drive at leaf level. Registers behind the RTL's own gates, the lane and clk_reg domains, the
# timestamp copies and the trace port's output registers stay on the free clock, the last so that every
# register of the port reaches its pins through the same tree. The layout ties each gate's test enable
# to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 32 -not_behind_gates \
  -except {u_lane_* u_reg_port.* u_timestamp.* u_core_reset.* u_trace_buffer.trace_data* u_trace_buffer.trace_valid
    u_trace_buffer.ready_seen u_trace_buffer.valid_seen}

# inner stages of the build, which guide the equivalence check
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_estimate > $reports/estimate.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist $out
