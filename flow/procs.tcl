proc read_libraries {} {
  global platform vt_flavours sram_masters corner threads
  set_thread_count $threads
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  read_timing_libraries
}

# standard cells first: the first library sets the units. With corners given as {name process ...},
# each corner gets its own cell libraries, and the SRAMs their one typical view in every corner.
proc read_timing_libraries {{corners {}}} {
  global corner
  if {![llength $corners]} {
    read_corner_libraries {} $corner
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {name process} $corners {
    read_corner_libraries [list -corner $name] $process
  }
}

proc read_corner_libraries {scope process} {
  global platform vt_flavours sram_masters
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      # the platform's issue of each group, the first where a later one lies beside it
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$master.lib
  }
}

proc load_stage {db {corners {}}} {
  global threads dont_use
  set_thread_count $threads
  read_timing_libraries $corners
  read_db $db
  read_flow_constraints
  set_wire_values
  set_dont_use $dont_use
}

# the platform's wire values, and the top layers that it leaves out
proc set_wire_values {} {
  global platform wire
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $wire(m8_resistance) -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance $wire(m9_resistance) -capacitance 1.5e-01
}

# The flow times the functional mode with the scan enable and the test mode left free, so that shift
# paths get hold repair, the scan enable tree is timed, and the reset ports' paths through the reset
# synchronizers' test bypass meet their bound, as shift mode times them.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock clk_core [get_ports scan_en]
}

proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}

proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}

# Registers by the clock port that reaches them, through buffers, inverters and clock gates.
proc register_domains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[llength [get_clocks -quiet $port]] == 0} continue
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_flop $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set domains [$inst getName] $port
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $domains
}

# Registers whose data input comes, past buffers and inverters, from a register of another clock:
# the first stages of synchronizers.
proc synchronizer_first_stages {domains} {
  set block [ord::get_db_block]
  set first {}
  dict for {name clock} $domains {
    set inst [$block findInst $name]
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set net [$data getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $domains $source_name]} {
        if {[dict get $domains $source_name] ne $clock} {
          lappend first $name
        }
        break
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return $first
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# paths, limits and a summary of slack by clock group and corner
proc write_timing_reports {folder} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $folder/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

  set summary [open $folder/timing.rpt w]
  foreach scene [sta::corners] {
    set corner [$scene name]
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] [list asynchronous "path delay"]] {
      set worst [find_timing_paths -path_delay max -path_group [list $group] -corner $corner]
      if {![llength $worst]} continue
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay max -path_group [list $group] -corner $corner -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      set hold [find_timing_paths -path_delay min -path_group [list $group] -corner $corner]
      set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
      puts $summary [format "%-6s %-12s setup wns %8.1f tns %10.1f failing %6d  hold wns %8s" $corner \
        [string map {" " _} $group] [get_property [lindex $worst 0] slack] $total $failing $hold_slack]
    }
  }
  close $summary
}

# Port paths whose hold slack at a corner is under the margin get a buffer next to their register (an
# input) or their port (an output), in passes until none is left or a pass mends nothing. A port path
# has the whole clock period for setup, so the delay costs nothing there.
proc pad_port_hold {margin corner buffer report} {
  set out [open $report w]
  set added 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set inputs {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend inputs [get_property $path endpoint]
    }
    set outputs {}
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend outputs [get_property $path endpoint]
    }
    puts $out "pass $pass: [llength $inputs] register inputs and [llength $outputs] output ports under $margin ps"
    if {![llength $inputs] && ![llength $outputs]} break
    foreach pin [lsort -unique $inputs] {
      puts $out "  [get_full_name $pin]"
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name port_hold -net_name port_hold
      incr added
    }
    foreach port [lsort -unique $outputs] {
      puts $out "  [get_full_name $port]"
      insert_buffer -buffer_cell $buffer -net [get_nets [get_full_name $port]] -buffer_name port_hold -net_name port_hold
      incr added
    }
    estimate_parasitics -global_routing
  }
  puts $out "buffers added $added"
  close $out
}

# Hold at a corner by kind of path, as the top will see them: paths from input ports, paths to output
# ports, paths to SRAM inputs, and the rest between registers, each with its worst slack and the number
# of endpoints under 10 ps.
# Hold repair asks more of the SRAMs' inputs than of other endpoints: their clock pins get the clocks'
# hold uncertainty plus the extra while repair runs, and the clocks' own value again for the reports.
proc sram_hold_extra {extra} {
  global sram_masters cts repair
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend pins [get_pins [$inst getName]/$cts(sram_clock_pin)]
    }
  }
  set_clock_uncertainty -hold [expr {$repair(hold_uncertainty) + $extra}] $pins
}

proc write_hold_groups {report corner} {
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  set out [open $report w]
  puts $out [format "%-16s %10s %12s  %s" kind worst_ps under_10ps "worst endpoint"]
  foreach {kind scope} [list input_ports [list -from [all_inputs]] output_ports [list -to [all_outputs]] \
      sram_inputs [list -to $sram_inputs] all [list]] {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 10 {*}$scope]
    if {![llength $paths]} {
      set paths [find_timing_paths -path_delay min -corner $corner {*}$scope]
    }
    set worst [lindex [lsort -real -increasing -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
    set under [llength [lmap path $paths { expr {[get_property $path slack] < 10 ? 1 : [continue]} }]]
    if {![llength $worst]} {
      puts $out [format "%-16s %10s %12d  %s" $kind - 0 -]
      continue
    }
    lassign $worst slack path
    puts $out [format "%-16s %10.1f %12d  %s" $kind $slack $under [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# Clock latency at register and SRAM clock pins with the constraints' derates, a line for each clock:
# insertion delay and spread of the late arrivals (the slow corner's), and spread of the early ones
# (the fast corner's), each sink within one analysis.
proc write_clock_reports {folder} {
  foreach scene [sta::corners] {
    set corner [$scene name]
    report_clock_latency -corner $corner > $folder/latency_$corner.rpt
  }
  set summary [open $folder/clocks.rpt w]
  puts $summary "clock      sinks insertion late_min late_skew early_skew"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} continue
    set high [tcl::mathfunc::max {*}$late]
    set low [tcl::mathfunc::min {*}$late]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    puts $summary [format "%-9s %6d %9.1f %8.1f %9.1f %10.1f" $clock [llength $late] $high $low [expr {$high - $low}] $early_skew]
  }
  close $summary
}

# The figures of a routed stage, a line each, which the route check and the run table read: router
# violations, overflow, setup and hold slack by corner with the failing endpoints, cells and area.
proc write_route_summary {folder violations {overflow 0}} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $folder/summary.rpt w]
  puts $out "router_violations $violations"
  puts $out "overflow $overflow"
  foreach scene [sta::corners] {
    set corner [$scene name]
    foreach {check delay} {setup max hold min} {
      set wns inf
      foreach path [find_timing_paths -path_delay $delay -corner $corner] {
        set wns [expr {min($wns, [get_property $path slack])}]
      }
      set total 0.0
      set ends {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        lappend ends [get_full_name [get_property $path endpoint]]
      }
      puts $out [format "%s %s wns %.1f tns %.1f failing %d %s" $check $corner $wns $total [llength $ends] \
        [lrange $ends 0 9]]
    }
  }
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  close $out
}

# Bump feed points on the M9 straps: a column in each space between M7 bands, whose centres are
# multiples of the band pitch, and a pad every bumps(step) along it, the rails alternating. Each pad
# feeds every strap of its rail under it at the points of bumps(points). Writes the sign-off
# configuration's [power] sources, a bump a line, and a voltage source file a rail for the flow's own
# analysis.
proc write_bump_points {toml vsrc_folder header} {
  global m7 bumps
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die_width [expr {[[$block getDieArea] dx] / $unit}]
  set die_height [expr {[[$block getDieArea] dy] / $unit}]
  set band_pitch [expr {$die_width / $m7(bands)}]

  set straps {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net_name [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $unit}]
      }
    }
  }

  set bump_points {VDD {} VSS {}}
  for {set column 0} {$column <= $m7(bands)} {incr column} {
    # the pad centred on the straps of its space, so that it covers two of each rail
    set centre [expr {$column * $band_pitch}]
    set near [lmap strap [concat {*}[dict values $straps]] { expr {abs($strap - $centre) < $band_pitch / 4 ? $strap : [continue]} }]
    if {![llength $near]} {
      puts "bump column $column at $centre um: no M9 strap near it, no bumps"
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$near] / double([llength $near])}]
    set row 0
    for {set y $bumps(first)} {$y < $die_height} {set y [expr {$y + $bumps(step)}]} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set points {}
      foreach strap [lsort -unique -real [dict get $straps $net]] {
        if {abs($strap - $x) > $bumps(pad) / 2} continue
        foreach offset $bumps(points) {
          set point_y [expr {$y + $offset}]
          if {$point_y > 0 && $point_y < $die_height} {
            lappend points [list $strap $point_y]
          }
        }
      }
      dict lappend bump_points $net $points
      incr row
    }
  }

  set out [open $toml w]
  foreach line $header {
    puts $out "# $line"
  }
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    set vsrc [open $vsrc_folder/$net.vsrc w]
    puts $out "sources.$net = \["
    foreach points [dict get $bump_points $net] {
      if {![llength $points]} continue
      set items {}
      foreach point $points {
        lassign $point x y
        puts $vsrc [format "%.3f,%.3f,1.0,0.7" $x $y]
        lappend items [format {["M9", %.3f, %.3f]} $x $y]
      }
      puts $out "  [join $items {, }],"
    }
    puts $out "\]"
    close $vsrc
  }
  close $out
}

# markers in a report of the router's checker
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $in
  }
  return $count
}
