source scripts/checks_common.tcl

set corner [env_or CHECK_CORNER SS]
set mode [env_or CHECK_MODE func]
set core_period [env_or CHECK_CORE_PERIOD ""]
if {$core_period ne ""} {
  set ::core_period_ps $core_period
}
set out_dir [env_or CHECK_OUT build/checks/timing_classes]
file mkdir $out_dir

set ::env(CHECK_CLOCKS) propagated
set parasitics [load_design $corner]
set core_period [get_property [get_clocks clk_core] period]
puts "timing_classes at $corner in $mode, clk_core [format %.0f $core_period] ps, $parasitics"

# the unit of a register or macro: the correlator's parts by their own name, the rest by the top instance
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_correlator\.(u_\w+|g_\w+))} $name -> unit]} {
    return [regsub {\[\d+\]} $unit ""]
  }
  if {[regexp {^(u_\w+)} $name -> unit]} {
    return $unit
  }
  return $name
}

proc is_repeater {cell} {
  regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]
}

proc is_storage {cell} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]
}

proc is_macro {cell} {
  string match fakeram* [get_property $cell ref_name]
}

# the class of one path: ports first, then gate enables, SRAM reads and writes, the window-table loop,
# and otherwise the pair of units
proc path_class {start_pin end_pin} {
  if {[llength [get_ports -quiet [get_full_name $start_pin]]]} { return "port in [get_full_name $start_pin]" }
  if {[llength [get_ports -quiet [get_full_name $end_pin]]]} { return "port out [get_full_name $end_pin]" }
  set start_cell [get_cells -of_objects $start_pin]
  set end_cell [get_cells -of_objects $end_pin]
  if {[string match ICG* [get_property $end_cell ref_name]]} {
    set gate [get_full_name $end_cell]
    if {[string first . $gate] < 0} {
      return "gate enable, inferred, from [unit_of [get_full_name $start_cell]]"
    }
    return "gate enable [unit_of $gate]"
  }
  if {[is_macro $start_cell]} { return "sram read [get_property $start_cell ref_name]" }
  if {[is_macro $end_cell]} { return "sram write [get_property $end_cell ref_name]" }
  set from [unit_of [get_full_name $start_cell]]
  set to [unit_of [get_full_name $end_cell]]
  if {$to eq "u_correlator.u_window_table"} { return "window-table loop from $from" }
  return "$from > $to"
}

proc port_group {class} {
  regsub {\[\d+\]$} $class ""
}

# every failing endpoint once, its worst path: slack, depth, and the cell and wire shares of the data path
proc read_paths {delay} {
  set rows {}
  set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set class [port_group [path_class $start_pin $end_pin]]
    set depth 0
    set repeaters 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_cell ""
    set previous_arrival ""
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      set cell_name [expr {[llength $cell] ? [get_full_name $cell] : ""}]
      if {$previous_arrival ne ""} {
        if {$cell_name ne "" && $cell_name eq $previous_cell} {
          set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
        } else {
          set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
        }
      }
      if {$cell_name ne "" && $cell_name ne $previous_cell && [lsearch -exact $cells $cell_name] < 0} {
        lappend cells $cell_name
        if {[is_repeater $cell]} {
          incr repeaters
        } elseif {![is_storage $cell] && ![is_macro $cell]} {
          incr depth
        }
      }
      set previous_cell $cell_name
      set previous_arrival $arrival
    }
    lappend rows [list $class $slack [get_full_name $start_pin] [get_full_name $end_pin] $depth $repeaters $cell_delay $wire_delay]
  }
  return $rows
}

proc report_rows {delay rows out} {
  set classes {}
  foreach row $rows {
    lassign $row class slack
    dict lappend classes $class $row
  }
  set total_slack 0.0
  foreach row $rows { set total_slack [expr {$total_slack + [lindex $row 1]}] }
  set worst [expr {[llength $rows] ? [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] : 0.0}]
  puts $out [format "%s: %d failing endpoints, worst %.1f ps, total %.1f ps" $delay [llength $rows] $worst $total_slack]
  puts $out [format "%-62s %6s %8s %9s %6s %6s %6s %6s" class count worst total depth mean cell% wire%]
  set order [lsort -real -index 1 [lmap {class members} $classes {
    list $class [tcl::mathfunc::min {*}[lmap row $members { lindex $row 1 }]]
  }]]
  foreach item $order {
    set class [lindex $item 0]
    set members [dict get $classes $class]
    set depths [lmap row $members { lindex $row 4 }]
    set cell [expr [join [lmap row $members { lindex $row 6 }] +]]
    set wire [expr [join [lmap row $members { lindex $row 7 }] +]]
    set share [expr {$cell + $wire > 0 ? 100.0 * $cell / ($cell + $wire) : 0.0}]
    puts $out [format "%-62s %6d %8.1f %9.1f %6d %6.1f %6.1f %6.1f" $class [llength $members] [lindex $item 1] \
      [expr [join [lmap row $members { lindex $row 1 }] +]] [tcl::mathfunc::max {*}$depths] \
      [expr {double([expr [join $depths +]]) / [llength $depths]}] $share [expr {100.0 - $share}]]
  }
}

set report [open $out_dir/$mode.$corner.rpt w]
set detail [open $out_dir/$mode.$corner.paths w]
puts $report "timing_classes at $corner in $mode, clk_core [format %.0f $core_period] ps, $parasitics"
puts $detail [format "%-8s %-58s %-70s %-70s %5s %5s %7s %7s" delay class slack_ps start end depth rep cell wire]
foreach delay {max min} {
  set rows [read_paths $delay]
  puts $report ""
  report_rows [expr {$delay eq "max" ? "setup" : "hold"}] $rows $report
  foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack start end depth repeaters path_cell_delay path_wire_delay
    puts $detail [format "%-8s %-58s %7.1f %-70s %-70s %5d %5d %7.1f %7.1f" $delay $class $slack $start $end $depth $repeaters $path_cell_delay $path_wire_delay]
  }
}
close $report
close $detail
puts [read [open $out_dir/$mode.$corner.rpt]]

# the clock-gate enables on their own, failing or not, the worst of each unit's gates
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
puts "gate enables: [llength $enables] pins"
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst {}
  foreach path [find_timing_paths -to $enables -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set gate [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set unit [expr {[string first . $gate] < 0 ? "inferred" : [unit_of $gate]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $gate [get_full_name [get_property $path startpoint]]]
    }
  }
  if {![dict size $worst]} {
    puts "gate enables: no $check path"
  }
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack gate start
    puts [format "gate enables %s: worst %s %.1f ps at %s from %s" $unit $check $slack $gate $start]
  }
}

# every endpoint must meet setup and hold at this period
foreach delay {max min} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] { get_property $path slack }]
  set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  check [expr {$slack ne "none" && $slack >= 0.0}] \
    "[expr {$delay eq "max" ? "setup" : "hold"}] at $corner in $mode, clk_core [format %.0f $core_period] ps: worst $slack ps"
}
finish "timing_classes $mode $corner"
