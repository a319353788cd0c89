# Spare clusters on a grid over the logic rows, each placed and fixed before timing-driven placement,
# so that the function's cells are legalized around them. Names start with spare_ and every cluster
# is spare_<number>_<cell>.
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set pad_sites $spare(padding)

# rows by height, each a list of {left right orientation}; one site width for all
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# sites taken: taps and endcaps now, clusters as they are placed
set taken {}
proc take {left bottom right top} {
  global taken row_height
  for {set y $bottom} {$y < $top} {incr y $row_height} {
    dict lappend taken $y [list $left $right]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {PLACED UNPLACED NONE}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# macros with their halos, and each SRAM's clock pin
set macro_boxes {}
set clock_pins {}
set halo [expr {round($macro(halo) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set pin [$inst findITerm $cts(sram_clock_pin)]
  if {$pin ne "NULL"} {
    lassign [$pin getAvgXY] found px py
    if {$found} { lappend clock_pins [list $px $py] }
  }
}

# each macro's reach sideways: across a channel narrower than strip_bridge to the next macro beside
# it, or to the core's edge, since such a channel holds no rows of its own
set bridge [expr {$spare(strip_bridge) * $dbu}]
set reaches {}
foreach box $macro_boxes {
  lassign $box left bottom right top
  set west [expr {$left - [$core xMin]}]
  set east [expr {[$core xMax] - $right}]
  foreach other $macro_boxes {
    lassign $other oleft obottom oright otop
    if {$obottom >= $top || $otop <= $bottom} continue
    if {$oright <= $left} { set west [expr {min($west, $left - $oright)}] }
    if {$oleft >= $right} { set east [expr {min($east, $oleft - $right)}] }
  }
  lappend reaches [list [expr {$west < $bridge ? $left - $west : $left}] $bottom \
    [expr {$east < $bridge ? $right + $east : $right}] $top]
}

# the free height at x between the macros or core edges below and above y, each macro with its reach
proc free_height {x y} {
  global reaches core
  set below [$core yMin]
  set above [$core yMax]
  foreach box $reaches {
    lassign $box left bottom right top
    if {$x < $left || $x > $right} continue
    if {$top <= $y && $top > $below} { set below $top }
    if {$bottom >= $y && $bottom < $above} { set above $bottom }
  }
  expr {$above - $below}
}

# each kind of cluster's cells in two rows, each cell to the shorter row: {rows padded_width}
set full_cells [list [list tie_low $spare(tie_low)] [list tie_high $spare(tie_high)]]
set strip_cells [list [list tie_low $spare(tie_low)]]
set index 0
foreach master $spare(gates) {
  lappend full_cells [list g$index $master]
  if {$index < $spare(strip_gates)} { lappend strip_cells [list g$index $master] }
  incr index
}
lappend full_cells [list flop $spare(flop)] [list flop_set_clear $spare(flop_set_clear)]
set layouts {}
foreach {kind cells} [list full $full_cells strip $strip_cells] {
  set row_cells {{} {}}
  set row_widths {0 0}
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
  }
  set width [expr {max([lindex $row_widths 0], [lindex $row_widths 1]) + 2 * $pad_sites * $site_width}]
  dict set layouts $kind [list $row_cells $width [llength $cells]]
}

# free of taken sites in one row: the left edge nearest wanted, or none
proc free_left {y wanted width low high} {
  global taken
  set spans {}
  if {[dict exists $taken $y]} { set spans [lsort -integer -index 0 [dict get $taken $y]] }
  set best ""
  set start $low
  foreach span [concat $spans [list [list $high $high]]] {
    lassign $span left right
    set end [expr {min($left, $high)}]
    if {$end - $start >= $width} {
      set candidate [expr {min(max($wanted, $start), $end - $width)}]
      if {$best eq "" || abs($candidate - $wanted) < abs($best - $wanted)} { set best $candidate }
    }
    set start [expr {max($start, $right)}]
  }
  return $best
}

# a place for a cluster of this kind near x, y in two rows of one segment each, free of taken sites,
# a full one outside the strips and a strip one inside, away from the SRAM clock pins and outside
# every box in avoid: {left bottom} or empty
proc cluster_place {x y avoid kind} {
  global row_segments row_height site_width spare dbu clock_pins layouts
  set padded_width [lindex [dict get $layouts $kind] 1]
  set reach [expr {round($spare(search) * $dbu)}]
  set best ""
  set best_distance inf
  foreach bottom [dict keys $row_segments] {
    set top_row [expr {$bottom + $row_height}]
    if {abs($bottom + $row_height - $y) > $reach || ![dict exists $row_segments $top_row]} continue
    foreach lower [dict get $row_segments $bottom] {
      foreach upper [dict get $row_segments $top_row] {
        set low [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set high [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {$high - $low < $padded_width} continue
        # nearest the point first, then stepping away in 1 um steps where the pins or a box are in the way
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
          set target [expr {$x + $step * $dbu}]
          set wanted [expr {$low + round(($target - $padded_width / 2.0 - $low) / double($site_width)) * $site_width}]
          set left $wanted
          for {set tries 0} {$tries < 4} {incr tries} {
            set first [free_left $bottom $left $padded_width $low $high]
            if {$first eq ""} break
            set left [free_left $top_row $first $padded_width $low $high]
            if {$left eq "" || $left == $first} break
          }
          if {$first eq "" || $left eq "" || $left != $first} continue
          set right [expr {$left + $padded_width}]
          set centre [expr {($left + $right) / 2.0}]
          set distance [expr {hypot($centre - $x, $bottom + $row_height - $y)}]
          if {$distance > $reach || $distance >= $best_distance} continue
          set in_strip [expr {[free_height $centre $bottom] < $spare(strip_height) * $dbu}]
          if {$in_strip != ($kind eq "strip")} continue
          set clear 1
          foreach pin $clock_pins {
            lassign $pin px py
            set dx [expr {max($left - $px, $px - $right, 0)}]
            set dy [expr {max($bottom - $py, $py - $bottom - 2 * $row_height, 0)}]
            if {hypot($dx, $dy) < $spare(pin_clearance) * $dbu} { set clear 0 }
          }
          foreach box $avoid {
            lassign $box bleft bbottom bright btop
            if {$left < $bright && $bleft < $right && $bottom < $btop && $bbottom < $bottom + 2 * $row_height} { set clear 0 }
          }
          if {!$clear} continue
          set best [list $left $bottom]
          set best_distance $distance
          break
        }
      }
    }
  }
  return $best
}

# One cluster at left, bottom: its cells abutted in two rows, inputs on the tie-low net, the flops'
# set and clear on the tie-high net, each flop on the clock net. The gates and tie cells are
# dont_touch so that repair neither removes nor resizes them; the flops are not, because the tree
# builder stops on a dont_touch sink.
proc make_cluster {number left bottom clock kind} {
  global block db row_segments row_height site_width pad_sites spare layouts
  lassign [dict get $layouts $kind] row_cells padded_width
  set low [odb::dbNet_create $block spare_${number}_low]
  set high ""
  if {$kind eq "full"} {
    set high [odb::dbNet_create $block spare_${number}_high]
    set clock_net [[$block findBTerm $clock] getNet]
  }
  foreach row {0 1} {
    set y [expr {$bottom + $row * $row_height}]
    set orientation [lindex [lindex [dict get $row_segments $y] 0] 2]
    set x [expr {$left + $pad_sites * $site_width}]
    foreach cell [lindex $row_cells $row] {
      lassign $cell role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${number}_$role]
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$role eq "tie_low"} { $iterm connect $low }
          if {$role eq "tie_high"} { $iterm connect $high }
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin in $spare(inactive_high)} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$role ni {flop flop_set_clear}} { $inst setDoNotTouch 1 }
    }
  }
  $low setDoNotTouch 1
  if {$high ne ""} { $high setDoNotTouch 1 }
  take $left $bottom [expr {$left + $padded_width}] [expr {$bottom + 2 * $row_height}]
}

set clusters {}
set number 0

# two clusters in each lane region, at a third and two thirds of its width, on the lane's clock
set region_boxes {}
foreach name [lsort [array names region]] {
  set clock [lindex $region($name) 1]
  set fence [$block findRegion $name]
  set box [lindex [$fence getBoundaries] 0]
  lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set part 1} {$part <= $spare(lane_clusters)} {incr part} {
    set x [expr {[$box xMin] + $part * ([$box xMax] - [$box xMin]) / ($spare(lane_clusters) + 1.0)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spot [cluster_place $x $y {} full]
    if {$spot eq ""} { error "region $name: no place for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    lappend clusters [list $number {*}$spot $clock $name full]
    make_cluster $number {*}$spot $clock full
    incr number
  }
}

# two clusters under the register port's pins, at a third and two thirds of their span, on its clock
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {![regexp $spare(register_ports) [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
}
set pin_left [tcl::mathfunc::min {*}$pin_xs]
set pin_right [tcl::mathfunc::max {*}$pin_xs]
for {set part 1} {$part <= $spare(register_clusters)} {incr part} {
  set x [expr {$pin_left + $part * ($pin_right - $pin_left) / ($spare(register_clusters) + 1.0)}]
  set y [expr {[$core yMax] - $spare(register_depth) * $dbu}]
  set spot [cluster_place $x $y $region_boxes full]
  if {$spot eq ""} { error "register port: no place for a spare cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
  lappend clusters [list $number {*}$spot $spare(register_clock) register_port full]
  make_cluster $number {*}$spot $spare(register_clock) full
  incr number
}

# the grid over the rest of the core, outside the lane regions
set pitch [expr {$spare(pitch) * $dbu}]
set grid {}
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    set spot [cluster_place $x $y $region_boxes full]
    if {$spot eq ""} {
      incr skipped
      continue
    }
    lappend grid [list {*}$spot]
    take [lindex $spot 0] [lindex $spot 1] [expr {[lindex $spot 0] + [lindex [dict get $layouts full] 1]}] \
      [expr {[lindex $spot 1] + 2 * $row_height}]
  }
}

# the grid's places were taken as they were found; make_cluster takes them again
foreach spot $grid {
  lappend clusters [list $number {*}$spot clk_core core full]
  make_cluster $number {*}$spot clk_core full
  incr number
}

# Small clusters in the strips: over each macro whose strip is narrower than strip_height, one for
# every pitch of its width, in the middle of the strip, where the clock pins leave room
set strip_skipped 0
foreach box $macro_boxes {
  lassign $box left bottom right top
  set above [$core yMax]
  foreach other $macro_boxes {
    lassign $other oleft obottom oright otop
    if {$oleft < $right && $left < $oright && $obottom >= $top && $obottom < $above} { set above $obottom }
  }
  if {$above - $top >= $spare(strip_height) * $dbu} continue
  set y [expr {($top + $above) / 2.0}]
  set count [expr {max(1, int(($right - $left) / $pitch + 0.5))}]
  for {set part 0} {$part < $count} {incr part} {
    set x [expr {$left + ($part + 0.5) * ($right - $left) / $count}]
    set spot [cluster_place $x $y {} strip]
    if {$spot eq ""} {
      incr strip_skipped
      continue
    }
    lappend clusters [list $number {*}$spot - strip strip]
    make_cluster $number {*}$spot - strip
    incr number
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set report [open $reports/place/spares.rpt w]
set cell_count 0
foreach cluster $clusters {
  incr cell_count [lindex [dict get $layouts [lindex $cluster 5]] 2]
}
puts $report "clusters [llength $clusters] cells $cell_count grid_points_without_place $skipped strip_places_without_room $strip_skipped"
foreach kind {full strip} {
  puts $report "${kind}_cluster_um [format %.3f [expr {[lindex [dict get $layouts $kind] 1] / $dbu}]] x [format %.3f [expr {2 * $row_height / $dbu}]]"
}
puts $report "number x_um y_um clock area kind"
foreach cluster $clusters {
  lassign $cluster number left bottom clock area kind
  puts $report [format "%d %.3f %.3f %s %s %s" $number [expr {$left / $dbu}] [expr {$bottom / $dbu}] $clock $area $kind]
}
close $report
puts "spare clusters: [llength $clusters] of $cell_count cells, grid points without a place: $skipped, strip places without room: $strip_skipped"
