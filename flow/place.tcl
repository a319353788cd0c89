source flow/settings/platform.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/procs.tcl
file mkdir $reports/place

load_stage $build/4_pdn.odb

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# every port keeps a buffer of its own through later repairs
set_opt_config -keep_port_buffers 1

# first placement, for the scan order only
global_placement -density $place(density)

# spare clusters, fixed before the chains and the timing-driven placement
source flow/spares.tcl

# Scan chains by location, one set per clock domain. Each chain runs out from its scan input and back
# to its scan output in strips, so that neighbours in the chain are neighbours on the die. SDFH has only
# QN, so every stage inverts what it shifts.
proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_edge {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [port_place $name] x y
  set distances [list \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# {name along across}: along the pin's edge, and away from it
proc edge_coordinates {flops edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lmap name $flops {
    set box [[$block findInst $name] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      west  { list $name $y $x }
      east  { list $name $y [expr {[um [$die xMax]] - $x}] }
      south { list $name $x $y }
      north { list $name $x [expr {[um [$die yMax]] - $y}] }
    }
  }
}

# out along the lower half and back along the upper half, in strips across the edge, turning in each strip
proc chain_order {points strip} {
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {out back} {
    set strips {}
    foreach point $part {
      dict lappend strips [expr {int([lindex $point 2] / $strip)}] $point
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "back"} { set keys [lreverse $keys] }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $strips $key]]
      if {$turn} { set row [lreverse $row] }
      lappend order {*}[lmap point $row { lindex $point 0 }]
      set turn [expr {!$turn}]
    }
  }
  return $order
}

proc stitch_chains {} {
  global scan reports
  set block [ord::get_db_block]
  set domains [register_domains]
  set first_stages [synchronizer_first_stages $domains]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      dict lappend scan_flops [dict get $domains [$inst getName]] [$inst getName]
    }
  }
  set summary [open $reports/place/scan_chains.rpt w]
  set listing [open $reports/place/scan_order.txt w]
  puts $summary "chain clock length inverting first last"
  dict for {clock chains} $scan(chains) {
    if {![dict exists $scan_flops $clock]} { error "no scan flops in the domain of $clock" }
    set edge [port_edge "scan_in\[[lindex $chains 0]\]"]
    set points [edge_coordinates [dict get $scan_flops $clock] $edge]

    # equal bands along the edge, in the order of the chains' scan inputs
    set points [lsort -real -index 1 $points]
    set count [llength $chains]
    set ranked [lsort -real -index 1 [lmap chain $chains {
      list $chain [lindex [port_place "scan_in\[$chain\]"] [expr {$edge in {west east}}]]
    }]]
    set total [llength $points]
    set band 0
    foreach entry $ranked {
      set chain [lindex $entry 0]
      set from [expr {$band * $total / $count}]
      set to [expr {($band + 1) * $total / $count - 1}]
      set order [chain_order [lrange $points $from $to] $scan(strip)]

      # falling-edge flops last; never end on the first stage of a synchronizer
      set falling [lmap name $order { expr {[string match SDFL* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]} }]
      set order [concat [lmap name $order { expr {$name in $falling ? [continue] : $name} }] $falling]
      for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [lindex $order $last] in $first_stages} {incr last -1} {}
      if {$last < 0} { error "chain $chain holds only synchronizer first stages" }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net "scan_in\[$chain\]"]
      set position 0
      foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $listing "$chain $position $name"
        incr position
      }

      # the scan output leaves its tie cell for the chain's last stage
      set out [$block findBTerm "scan_out\[$chain\]"]
      set tied [$out getNet]
      if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        $out disconnect
        odb::dbNet_destroy $tied
      }
      $out connect $previous
      set length [llength $order]
      puts $summary "$chain $clock $length [expr {$length % 2 ? "yes" : "no"}] [lindex $order 0] [lindex $order end]"
      incr band
    }
  }
  close $summary
  close $listing
}

stitch_chains

# timing-driven placement with the chains in place
global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
repair_design

# wide fanouts on late paths (trace_ready into the 257 output flops) need timing-driven buffer trees
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

write_stage 5_place

# placed timing at the slow corner, with scan, derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place/electrical.rpt

set summary [open $reports/place/summary.rpt w]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "threshold_cells [join $flavours { }] slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]"
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
  set worst [find_timing_paths -path_delay max -path_group $group]
  if {![llength $worst]} continue
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set hold [find_timing_paths -path_delay min -path_group $group]
  puts $summary [format "%-12s setup wns %8.1f tns %10.1f failing %6d  hold wns %8.1f" $group \
    [get_property [lindex $worst 0] slack] $total $failing [get_property [lindex $hold 0] slack]]
}

# every group, those of set_max_delay included
set total 0.0
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  set total [expr {$total + [get_property $path slack]}]
  lappend failing [get_full_name [get_property $path endpoint]]
}
puts $summary [format "%-12s setup wns %8.1f tns %10.1f failing %6d  %s" all \
  [expr {[sta::worst_slack_cmd max] * 1e12}] $total [llength $failing] [lrange $failing 0 4]]
close $summary

# congestion as the router's first pass sees it; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place/congestion.rpt
