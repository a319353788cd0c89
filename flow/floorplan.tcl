source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/procs.tcl
file mkdir $reports/floorplan

read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_flow_constraints
set_wire_values
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# a grid point within low and high
proc fit {value grid low high} {
  if {$value < $low} { set value [expr {ceil($low / $grid - 1e-9) * $grid}] }
  if {$value > $high} { set value [expr {floor($high / $grid + 1e-9) * $grid}] }
  return $value
}

# cells and macros of the synthesized netlist, for the utilization report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# core of the frozen outline in rows and sites
set core_height [expr {$floorplan(rows) * $row_height}]
set core_width [expr {$floorplan(sites) * $site_width}]
set space $floorplan(core_space)
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# core corners in um
set x0 $space
set y0 $space
set x1 [expr {$space + $core_width}]
set y1 [expr {$space + $core_height}]

# macro origins on the M4 track grid (pins) and the row grid; a macro that must keep a row free above
# it leaves the row grid and takes the M4 grid alone, rounded down
proc place_sram {inst x y orientation {y_grid 2.16}} {
  global x0 y0 x1 y1
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [fit [snap $x 0.432] 0.432 $x0 [expr {$x1 - $width}]]
  if {$y_grid == 2.16} {
    set y [fit [snap $y 2.16] 2.16 $y0 [expr {$y1 - $height}]]
  } else {
    set y [expr {floor($y / $y_grid + 1e-9) * $y_grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc extent {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  list [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# Every SRAM's clock pin lies at the top of its pin edge. Rows above the LUN queue columns, between
# their macros and above the north row let each SRAM's clock buffer stand beside that pin. Taps keep no
# piece of fewer than four rows, and the macros' grid may cost one more between two macros.
set top_gap [expr {$macro(halo) + 4 * $row_height}]
set row_gap [expr {2 * $macro(halo) + 5 * $row_height}]

# LUN queue columns at the west edge, mirrored so that the pins face the centre
lassign [size_of $macro(lun_queue)] lun_width lun_height
set lun_insts [macros_of $macro(lun_queue)]
set index 0
foreach inst $lun_insts {
  set column [expr {$index / $lun(per_column)}]
  set row [expr {$index % $lun(per_column)}]
  set x [expr {$x0 + $column * ($lun_width + $lun(channel))}]
  set y [expr {$y1 - $top_gap - ($row + 1) * $lun_height - $row * max($lun(gap), $row_gap)}]
  place_sram $inst $x $y MY $macro(y_grid)
  incr index
}
lassign [extent $lun_insts] - lun_bottom lun_right -

# open-task row under the north edge: two pairs, each sharing one pin channel (MY then R0)
lassign [size_of $macro(open_task)] task_width task_height
set task_insts [macros_of $macro(open_task)]
set pair_width [expr {2 * $task_width + $north(channel)}]
set west_pair [expr {$lun_right + $north(gap_to_lun)}]
set east_pair [expr {$x1 - $north(gap_to_east) - $pair_width}]
set task_y [expr {$y1 - $top_gap - $task_height}]
foreach inst $task_insts x [list $west_pair [expr {$west_pair + $task_width + $north(channel)}] \
    $east_pair [expr {$east_pair + $task_width + $north(channel)}]] orientation {MY R0 MY R0} {
  place_sram $inst $x $task_y $orientation $macro(y_grid)
}
set north_gap [list [lindex [extent [lrange $task_insts 0 1]] 2] [lindex [extent [lrange $task_insts 2 3]] 0]]
set north_bottom [lindex [extent $task_insts] 1]

# trace buffer pair below the north row, at the east side: MY and R0 around one pin channel
lassign [size_of $macro(trace)] trace_width trace_height
set trace_insts [macros_of $macro(trace)]
set trace_right [expr {$x1 - $trace(east_strip)}]
set trace_left [expr {$trace_right - 2 * $trace_width - $trace(channel)}]
set trace_y [expr {$north_bottom - $trace(gap_to_north) - $trace_height}]
foreach inst $trace_insts x [list $trace_left [expr {$trace_right - $trace_width}]] orientation {MY R0} {
  place_sram $inst $x $trace_y $orientation
}

# RTT pair east of centre, above the device-to-host front ends
lassign [size_of $macro(rtt)] rtt_width rtt_height
set rtt_insts [macros_of $macro(rtt)]
set rtt_left [expr {$x0 + $rtt(centre_x) * $core_width - $rtt_width - $rtt(channel) / 2.0}]
foreach inst $rtt_insts x [list $rtt_left [expr {$rtt_left + $rtt_width + $rtt(channel)}]] orientation {MY R0} {
  place_sram $inst $x [expr {$y0 + $rtt(bottom)}] $orientation
}

# every macro placed, inside the core, apart from the others and from the south band
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set box_um [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $box_um left bottom right top
  if {![$inst isPlaced]} { error "[$inst getName] has no place in the floorplan" }
  if {$left < $x0 || $right > $x1 || $bottom < $y0 + $south(band) || $top > $y1} {
    error "[$inst getName] at $box_um leaves the core or enters the south band"
  }
  foreach other $placed {
    lassign $other name oleft obottom oright otop
    if {$left < $oright && $oleft < $right && $bottom < $otop && $obottom < $top} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend placed [list [$inst getName] {*}$box_um]
}

# rows: taps, and no rows in pin channels or beside macros where a tap would not fit
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro(halo) -halo_width_y $macro(halo) -row_min_width $macro(row_min_width)

# M7 bands for the top's bus: no block shape may use them
set m7_layer [[$db getTech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set tracks [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
set band_tracks [expr {int(ceil($tracks * $m7(share) / $m7(bands)))}]
set band_boxes {}
for {set band 0} {$band < $m7(bands)} {incr band} {
  set centre [expr {($band + 0.5) * $die_width / $m7(bands)}]
  set first [expr {round(($centre - $m7_offset) / $m7_pitch) - $band_tracks / 2}]
  set left [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2.0}]
  set right [expr {$left + $band_tracks * $m7_pitch}]
  odb::dbObstruction_create $block $m7_layer [dbu $left] 0 [dbu $right] [dbu $die_height]
  lappend band_boxes [list $left 0 $right $die_height]
}

# pins in the order of the pin file
set spans [dict create \
  west_free [list $y0 $lun_bottom] \
  east_free [list [expr {$y0 + $south(band)}] $north_bottom] \
  north_gap $north_gap]

# evenly spread along the span, each on a track of its layer: M4 on the west and east edges, M5 on the
# south and north edges
proc place_pin_group {edge from to ports} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {0.012 + round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set layer M4; set location [list 0 $along] }
      east  { set layer M4; set location [list $die_width $along] }
      south { set layer M5; set location [list $along 0] }
      north { set layer M5; set location [list $along $die_height] }
    }
    set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
set in [open $floorplan(pins)]
set line_number 0
foreach line [split [read $in] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set edge [lindex $words 0]
  if {$edge ni {west south east north}} { error "$floorplan(pins):$line_number: no edge $edge" }
  if {[dict exists $spans [lindex $words 1]]} {
    lassign [dict get $spans [lindex $words 1]] from to
    set ports [expand_ports [lrange $words 2 end]]
  } else {
    lassign [lrange $words 1 2] from to
    set length [expr {$edge in {west east} ? $core_height : $core_width}]
    set origin [expr {$edge in {west east} ? $y0 : $x0}]
    set from [expr {$origin + $from * $length}]
    set to [expr {$origin + $to * $length}]
    set ports [expand_ports [lrange $words 3 end]]
  }
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} { error "$floorplan(pins):$line_number: no port $port" }
  }
  place_pin_group $edge $from $to $ports
  lappend pin_groups [list $edge $from $to [llength $ports]]
  foreach port $ports {
    set pin_span($port) [list $from $to]
  }
}
close $in

# placement regions: each lane's front-end registers and timestamp copy in the south band, under the
# span of the lane's pins
set region_lines {}
foreach name [lsort [array names region]] {
  lassign $region($name) patterns port
  lassign $pin_span($port) left right
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  if {![llength $members]} {
    error "region $name: no instance matches $patterns"
  }

  # only as tall as its cells need, so that the rest of the band stays open to other logic
  set height [expr {ceil($area / $floorplan(region_fill) / ($right - $left) / 2.16) * 2.16}]
  if {$height > $south(band)} {
    error "region $name needs [format %.1f $height] um of the [format %.1f $south(band)] um south band"
  }
  set box [odb::dbRegion_create $block $name]
  odb::dbBox_create $box [dbu $left] [dbu $y0] [dbu $right] [dbu [expr {$y0 + $height}]]
  $box setRegionType INCLUSIVE
  set group [odb::dbGroup_create $box $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend region_lines [list region $name [llength $members] [format %.1f $area] $left $y0 $right [expr {$y0 + $height}]]
}

set out [open $reports/floorplan/floorplan.rpt w]
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $out "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $out "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
foreach box $placed { puts $out "macro $box" }
foreach box $band_boxes { puts $out "m7_band $box" }
foreach group $pin_groups { puts $out "pins $group" }
foreach line $region_lines { puts $out $line }
close $out

write_stage 2_floorplan
