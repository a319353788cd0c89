source scripts/checks_common.tcl

# the specification's targets for the core and each lane clock, in ps
set limit(insertion) 380
set limit(skew) 60
set judged {clk_core rxclk_h0 rxclk_h1 rxclk_d0 rxclk_d1}
set judged_corner SS

set corner [env_or CHECK_CORNER SS]
set mode [env_or CHECK_MODE func]
puts "clock_tree at $corner in $mode"

# The clock-path slew limit, if the mode's SDC sets one; the value is taken as the SDC writes it.
proc sdc_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[file pathtype $sourced] eq "relative" && [file exists $sourced]} { append text \n [sdc_text $sourced] }
  }
  return $text
}
set slew_limit ""
set unread {}
foreach sdc [env_or CHECK_SDC constraints/func.sdc] {
  foreach line [split [sdc_text $sdc] \n] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
    if {[regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    } else {
      lappend unread [string trim $line]
    }
  }
}
foreach line $unread {
  check 0 "clock-path slew limit not read: $line"
}
if {$mode ne "func" && $slew_limit eq ""} {
  puts "the mode's SDC sets no clock-path slew limit, nothing to measure"
  finish "clock_tree $corner $mode"
}

set ::env(CHECK_CLOCKS) propagated
set parasitics [load_design $corner]
puts "clocks propagated, $parasitics"

# Each clock's tree from its port: every pin on the way (buffers, gates, muxes) and the register and
# macro clock pins that end it. A clock gate's pin is no register clock, so the walk goes through it.
proc root_net {clock} {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set bterm [[ord::get_db_block] findBTerm $port]
  get_nets -quiet [[$bterm getNet] getName]
}

proc walk_tree {clock} {
  set tree {}
  set sinks {}
  set nets [list [root_net $clock]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      lappend tree $pin
      foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        lappend tree $out
        lappend nets [get_nets -quiet -of_objects $out]
      }
    }
  }
  list $tree $sinks
}

proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set trees {}
foreach name $clocks {
  dict set trees $name [walk_tree [get_clocks $name]]
}

# Insertion delay and skew at the register and macro clock pins, in the functional mode. The skew is
# the spread of the sinks' latencies within one analysis, late or early, whichever is wider.
set measured {}
if {$mode eq "func"} {
  puts ""
  puts [format "%-10s %6s %6s %9s %9s %9s %7s %7s  %s" clock sinks cells insertion earliest mean late early "latest / earliest sink"]
  foreach name $clocks {
    lassign [dict get $trees $name] tree sinks
    set clock [get_clocks $name]
    set falling {}
    foreach pin [all_registers -clock_pins -fall_clock $clock] {
      dict set falling [get_full_name $pin] 1
    }
    set half [expr {[get_property $clock period] / 2.0}]
    set latencies {}
    foreach pin $sinks {
      if {[dict exists $falling [get_full_name $pin]]} {
        set late [expr {[get_property $pin arrival_max_fall] - $half}]
        set early [expr {[get_property $pin arrival_min_fall] - $half}]
      } else {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
      }
      lappend latencies [list $late $early [get_full_name $pin]]
    }
    set cells [llength [lsort -unique [lmap pin $tree { get_full_name [get_cells -of_objects $pin] }]]]
    if {![llength $latencies]} {
      check 0 "$name: no register or macro clock pin reached from its port"
      continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies end] insertion - latest
    lassign [lindex $latencies 0] earliest - first
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
    set early [lmap entry $latencies { lindex $entry 1 }]
    set late_skew [expr {$insertion - $earliest}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    puts [format "%-10s %6d %6d %9.1f %9.1f %9.1f %7.1f %7.1f  %s / %s" $name [llength $sinks] $cells $insertion $earliest $mean \
      $late_skew $early_skew $latest $first]
    dict set measured $name [list $insertion [expr {max($late_skew, $early_skew)}]]
  }
  puts ""
  foreach name [expr {$corner eq $judged_corner ? $judged : {}}] {
    if {![dict exists $measured $name]} {
      check 0 "$name: no tree measured"
      continue
    }
    lassign [dict get $measured $name] insertion skew
    check [expr {$insertion <= $limit(insertion)}] "$name: insertion delay [format %.1f $insertion] ps, limit $limit(insertion)"
    check [expr {$skew <= $limit(skew)}] "$name: skew [format %.1f $skew] ps, limit $limit(skew)"
  }
}

# Slew at the clock gates' pins and the macros' clock pins, reported in every mode. Sign-off's
# electrical check holds them to their libraries' limits (320 ps for the kit's cells, 227 ps for the
# SRAM clock pins).
foreach name $clocks {
  lassign [dict get $trees $name] tree sinks
  set gates {0.0 none 0}
  set macros {0.0 none 0}
  foreach pin [concat $tree $sinks] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set kind gates
    } elseif {[string match fakeram* $master]} {
      set kind macros
    } else {
      continue
    }
    set value [slew $pin]
    lassign [set $kind] worst where count
    incr count
    if {$value > $worst} { set $kind [list $value [get_full_name $pin] $count] } else { lset $kind 2 $count }
  }
  foreach kind {gates macros} {
    lassign [set $kind] worst where count
    if {$count} {
      puts [format "%s: clock slew at %d pins of %s, worst %.1f ps at %s" $name $count \
        [expr {$kind eq "gates" ? "clock gates" : "macros"}] $worst $where]
    }
  }
}

# slew at every pin of each tree, where the SDC limits it
if {$slew_limit eq ""} {
  puts "clock-path slew: the mode's SDC sets no limit, not measured"
} else {
  foreach name $clocks {
    lassign [dict get $trees $name] tree sinks
    set worst {0.0 none}
    set over 0
    foreach pin [concat $tree $sinks] {
      set value [slew $pin]
      if {$value > [lindex $worst 0]} { set worst [list $value [get_full_name $pin]] }
      if {$value > $slew_limit} { incr over }
    }
    check [expr {$over == 0}] "$name: clock-path slew at [llength [concat $tree $sinks]] pins, worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 1], $over over the SDC's $slew_limit"
  }
}

finish "clock_tree $corner $mode"
