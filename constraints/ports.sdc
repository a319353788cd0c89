# drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $clock_ports]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# lane ports
foreach lane {h0 h1 d0 d1} {
  set outside [at_mean_arrival rxclk_$lane]
  set_input_delay {*}$outside -max 1370 [get_ports "lane_${lane}_data* lane_${lane}_valid"]
  set_input_delay {*}$outside -min 0 [get_ports "lane_${lane}_data* lane_${lane}_valid"]
}

# trace port, 425 ps each way, 55% of the 769 ps period
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 425 [get_ports trace_ready]
set_input_delay {*}$outside -min 0 [get_ports trace_ready]
set_output_delay {*}$outside -max 425 [get_ports "trace_data* trace_valid"]
set_output_delay {*}$outside -min 0 [get_ports "trace_data* trace_valid"]

# register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 3600 [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set_input_delay {*}$outside -min 0 [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set_output_delay {*}$outside -max 3600 [get_ports "reg_ack reg_rdata*"]
set_output_delay {*}$outside -min 0 [get_ports "reg_ack reg_rdata*"]

# scan ports, one chain a bit, at 40% of the chain's clock
set chain_clock {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_clock clk_core
}
lappend chain_clock rxclk_h0 rxclk_h1 rxclk_d0 rxclk_d1 clk_reg
set chain 0
foreach clock $chain_clock {
  set budget [expr {0.4 * $period($clock)}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# resets
set resets [get_ports "rst_core_n rst_reg_n rst_h0_n rst_h1_n rst_d0_n rst_d1_n"]
# asynchronous assertion, bounded so that every reset synchronizer sees it within one core period
set_max_delay 600 -ignore_clock_latency -from $resets
# asynchronous assertion has no hold requirement
set_false_path -hold -from $resets
