source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/procs.tcl
file mkdir $reports/cts

load_stage $build/5_place.odb $corners

set block [ord::get_db_block]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)

set unit [expr {double([$block getDbUnitsPerMicron])}]

# an instance on the free legal site of the nearest row whose span holds x, as near x as the taps allow
proc place_in_row {inst x y} {
  global fixed_boxes
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best NULL
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no row for [$inst getName]" }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set first [expr {round(($x - $width / 2.0 - [$box xMin]) / double($site))}]
  set free 0
  for {set reach 0} {$reach <= 100 && !$free} {incr reach} {
    foreach step [lsort -unique [list $reach [expr {-$reach}]]] {
      set left [expr {[$box xMin] + ($first + $step) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set free 1
      foreach fixed $fixed_boxes {
        lassign $fixed fx0 fy0 fx1 fy1
        if {$fy0 < [$box yMax] && [$box yMin] < $fy1 && $fx0 < $right && $left < $fx1} { set free 0 }
      }
      if {$free} break
    }
  }
  if {!$free} { error "no free site for [$inst getName] within 100 sites" }
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $left [$box yMin] $right [$box yMax]]
}

# taps and endcaps hold their sites
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED UNPLACED NONE} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Each SRAM's clock gate is its clock driver. It is sized for the 25 fF clock pin and goes into the row
# over the pin, where it holds its site while the tree is built and the cells that stood there are
# legalized elsewhere. The tree then drives it as a gate whose branch is the macro.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm $cts(sram_clock_pin)]
  set driver [driver_iterm [$pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] has no clock gate of its own"
  }
  set gate [$driver getInst]
  set loads [lmap iterm [[$driver getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "[$gate getName] drives the SRAM and [expr {[llength $loads] - 1}] other pins" }
  $gate swapMaster [[ord::get_db] findMaster $cts(sram_gate)]
  lassign [$pin getAvgXY] found px py
  if {!$found} { error "[$inst getName]: no place for its clock pin" }
  place_in_row $gate $px [expr {[[$inst getBBox] yMax] + $cts(sram_gate_offset) * $unit}]
  lappend sram_gates [list $gate $pin]
}

# Every other gate moves to the centre of its registers, so that the branch behind it is short; global
# placement leaves some near their enable's driver, tens of microns from the registers
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $sinks] || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
  set xs 0
  set ys 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  $inst setLocation [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]
  incr gates_moved
}
detailed_placement
puts "clock gates moved to their registers: $gates_moved"

# The tree balances the branch behind every gate against the rest of the tree. Gates are not copied:
# each gate that synthesis inferred drives at most 32 registers, and a copy would add an enable path
# and a clock pin on the tree for no saving.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root) -max_skew $cts(max_skew) -no_gate_clones

# each SRAM's gate and macro beside the span of its clock's registers, on the placement's estimate
estimate_parasitics -placement
set registers {}
foreach clock_pin [all_registers -rise_clock [get_clocks clk_core] -clock_pins] {
  lappend registers [get_property $clock_pin arrival_max_rise]
}
set report [open $reports/cts/sram_clocks.rpt w]
puts $report [format "registers of clk_core: %.1f to %.1f ps" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts $report "sram gate gate_clock_arrival gate_clock_slew sram_arrival"
foreach entry $sram_gates {
  lassign $entry gate pin
  set gate_pin [get_pins [$gate getName]/CLK]
  set macro_pin [get_pins [[$pin getInst] getName]/$cts(sram_clock_pin)]
  puts $report [format "%s %s %.1f %.1f %.1f" [[$pin getInst] getName] [$gate getName] [get_property $gate_pin arrival_max_rise] \
    [get_property $gate_pin slew_max_rise] [get_property $macro_pin arrival_max_rise]]
}
close $report

# a clock that the builder left without a buffer, because it has few sinks, gets one at its port
foreach clock [all_clocks] {
  set port [get_name $clock]
  set net [[$block findBTerm $port] getNet]
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered && $loads <= $cts(small_tree)} {
    insert_buffer -net [$net getName] -buffer_cell $cts(root) -buffer_name clkbuf_$port -net_name clknet_$port
  }
}

# timing with the tree, as sign-off reads the constraints
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
sram_hold_extra [expr {$repair(sram_hold_margin) - $repair(hold_margin)}]
repair_timing -hold -hold_margin $repair(hold_margin)
sram_hold_extra 0
detailed_placement
check_placement -verbose
foreach entry $sram_gates {
  [lindex $entry 0] setPlacementStatus PLACED
}

write_stage 6_cts

estimate_parasitics -placement
report_cts -out_file $reports/cts/cts.rpt
write_clock_reports $reports/cts
write_timing_reports $reports/cts
