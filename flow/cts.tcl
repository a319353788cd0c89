source flow/settings/platform.tcl
source flow/settings/cts.tcl
source flow/procs.tcl
file mkdir $reports/cts

load_stage $build/5_place.odb $corners

set block [ord::get_db_block]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)

# SRAM clock gates off the clock nets while the tree is built, so that the macros get no tree of their
# own; every other gate stays on the tree, which balances the branches behind the gates against the rest
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set driver [driver_iterm [[$inst findITerm $cts(sram_clock_pin)] getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] has no clock gate of its own"
  }
  set gate [$driver getInst]
  set loads [lmap iterm [[$driver getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "[$gate getName] drives the SRAM and [expr {[llength $loads] - 1}] other pins" }
  set clock_pin [$gate findITerm CLK]
  lappend sram_gates [list $gate [[$clock_pin getNet] getName] [$inst findITerm $cts(sram_clock_pin)]]
  $clock_pin disconnect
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

# Gates are not copied: each gate that synthesis inferred drives at most 32 registers, and a copy would
# add an enable path and a clock pin on the tree for no saving.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root) -max_skew $cts(max_skew) -no_gate_clones

# leaf buffers of a clock: the buffers whose output drives registers
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      set registers 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [is_flop [[$load getInst] getMaster]]} { incr registers }
      }
      if {$registers} {
        lappend leaves $inst
      } else {
        lappend nets $out
      }
    }
  }
  return $leaves
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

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

# Each SRAM's gate joins the input net of the leaf buffer of its clock that stands nearest the macro's
# clock pin, so that the macro is clocked at the registers' latency, and goes into the row over the pin,
# where it holds its site while the cells that stood there are legalized elsewhere. The LUN queue
# columns and the open-task row have no registers within tens of microns, so a leaf net of registers
# would reach them late and with slow edges.
set sram_hung {}
set leaves_of {}
foreach entry $sram_gates {
  lassign $entry gate root_name pin
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_buffers [$block findNet $root_name]]
  }
  set inst [$pin getInst]
  lassign [iterm_place $pin] px py
  set best NULL
  set best_distance inf
  foreach buffer [dict get $leaves_of $root_name] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no leaf buffer of $root_name for [$inst getName]" }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $cts(sram_gate)]
  place_in_row $gate $px [expr {[[$inst getBBox] yMax] + $cts(sram_gate_offset) * $unit}]
  lappend sram_hung [list $gate $pin $best]
}

# An SRAM whose clock comes later than the aim beside the registers of its leaf's neighbours, by its
# gate's delay or a long input wire, hangs one level higher, as long as that brings it nearer.
proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc register_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
      return $iterm
    }
  }
  return NULL
}

# the arrival at a register of a leaf buffer on the same net as a gate's clock pin
proc sibling_arrival {gate} {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set sink [register_sink [[$inst findITerm Y] getNet]]
    if {$sink ne "NULL"} {
      return [clock_arrival $sink]
    }
  }
  return {}
}

proc hang_higher {gate sink late aim} {
  set input [$gate findITerm CLK]
  set target [sibling_arrival $gate]
  if {$target eq {}} {
    return [list {} [clock_arrival $sink] 0]
  }
  set target [expr {$target + $aim}]
  set arrival [clock_arrival $sink]
  set moves 0
  while {$arrival - $target > $late} {
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set here [$input getNet]
    set higher [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $higher
    estimate_parasitics -placement
    set moved [clock_arrival $sink]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $here
      estimate_parasitics -placement
      break
    }
    set arrival $moved
    incr moves
  }
  list $target $arrival $moves
}

estimate_parasitics -placement
set hung [open $reports/cts/sram_clocks.rpt w]
puts $hung "sram gate clock_net aim gate_arrival sram_arrival levels_up"
foreach entry $sram_hung {
  lassign $entry gate pin leaf
  lassign [hang_higher $gate $pin $cts(sram_late) $cts(sram_aim)] target arrival moves
  puts $hung [format "%s %s %s %.1f %.1f %.1f %d" [[$pin getInst] getName] [$gate getName] [[[$gate findITerm CLK] getNet] getName] \
    $target [clock_arrival [$gate findITerm CLK]] $arrival $moves]
}
close $hung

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
