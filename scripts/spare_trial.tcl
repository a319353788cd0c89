source flow/settings/platform.tcl
source flow/settings/route.tcl
source flow/procs.tcl
set stage_reports $reports/spare_trial
file mkdir $stage_reports

# the routed layout and its parasitics
set trial(start) $::env(SPARE_TRIAL_START)
set trial(start_spef) $::env(SPARE_TRIAL_SPEF)

# The cone: the gates behind two registers of one core unit, about 15 of them besides the buffers and
# inverters that repair added, of which half at most repeaters. The repair's cells inside the cone are
# rebuilt too, since the rebuilt cone must reach its registers by spares alone.
set trial(units) {u_correlator u_frame_h2d u_frame_d2h u_parser_h2d u_parser_d2h u_trace_buffer u_reg_bank}
set trial(cone_search) 40
set trial(cone_low) 13
set trial(cone_high) 17
set trial(min_logic) 8
set trial(max_repeater_share) 0.5
set trial(kinds) {INV BUF NAND2 NOR2 AND2 OR2 AO32 OAI22 XOR2 XNOR2}
set trial(repeaters) {INV BUF}

# Kinds outside the mix, each rebuilt from spares of the mix with exactly its function: for each spare
# its kind and what each of its pins takes (a pin of the gate, a tie net, or the net between the two
# spares).
set trial(substitutes) {
  AO22 {{AO32 A1 A1 A2 A2 A3 high B1 B1 B2 B2 Y Y}}
  AO21 {{AO32 A1 A1 A2 A2 A3 high B1 B B2 high Y Y}}
  OAI21 {{OAI22 A1 A1 A2 A2 B1 B B2 low Y Y}}
  AND3 {{AND2 A A B B Y inner} {AND2 A inner B C Y Y}}
  OR3 {{OR2 A A B B Y inner} {OR2 A inner B C Y Y}}
}

# every path that the edit touches keeps these at the end, in ps
set trial(setup_margin) 0.0
set trial(hold_margin) 10.0
set trial(rounds) 3
set trial(hold_buffer) BUFx2_ASAP7_75t_R

set ::clock_tree_built 1
load_stage $trial(start) $corners
set_routing_layers -signal $routing(signal) -clock $routing(clock)
read_spef $trial(start_spef)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set report [open $stage_reports/spare_trial.rpt w]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# manhattan distance between cell centres, in um
proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::unit}
}

proc kind_of {master_name} {
  if {[regexp {^([A-Z0-9]+)x[0-9p]} $master_name -> kind]
      && ($kind in $::trial(kinds) || [dict exists $::trial(substitutes) $kind])} {
    return $kind
  }
  return ""
}

# the spares that rebuild a gate, each as its kind and pin map
proc plan_of {gate} {
  set kind [kind_of [[$gate getMaster] getName]]
  if {[dict exists $::trial(substitutes) $kind]} {
    return [dict get $::trial(substitutes) $kind]
  }
  set pins {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getMTerm] getName]
    }
  }
  list [list $kind {*}$pins]
}

# a clock pin fed from clk_core through buffers and inverters only, so without a clock gate
proc free_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc is_tie {net} {
  set driver [driver_iterm $net]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# Reset and scan mode distribution: the nets that carry only the reset synchronizers' outputs, the
# reset ports and the scan ports, through any gates. A cone ends at them as at a register, so that
# no candidate rebuilds the reset tree.
set distribution {}
set sources {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(rst_.*_n|scan_mode|scan_en)$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend sources [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![string match *reset.held_n* [$inst getName]] || ![is_flop [$inst getMaster]]} continue
  lappend sources [[$inst findITerm QN] getNet]
}
if {[llength $sources] < 3} { error "reset and scan sources not found ([llength $sources])" }
set nets $sources
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $distribution [$net getName]]} continue
  dict set distribution [$net getName] 1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_flop [$inst getMaster]]} continue
    set only 1
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $distribution [$input getName]] && ![is_tie $input]} {
        set only 0
      }
    }
    if {!$only} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
  }
}

# The gates behind a net back to registers, ports, macros, tie cells and the reset distribution, with
# the kinds among them that the spares cannot rebuild, or nothing where there are more than the limit.
proc cone_of {net limit} {
  set gates {}
  set outside {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $::distribution [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend gates $inst
    if {[llength $gates] > $limit} { return {} }
    if {[kind_of [$master getName]] eq ""} {
      regexp {^([A-Za-z0-9]+?)x[0-9p]} [$master getName] -> kind
      dict set outside $kind 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  list $gates [dict keys $outside]
}

# the timer's pin of a database pin; names hold escaped brackets
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pins] != 1} { error "timer finds [llength $pins] pins for $name" }
  return $pins
}

proc worst_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
  if {![llength $paths]} { return "-" }
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  format %.1f $worst
}

# the worst slack of the design at a corner, with its endpoint
proc design_worst {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    if {![llength $worst] || [get_property $path slack] < [lindex $worst 0]} {
      set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  format "%.1f at %s" {*}$worst
}

proc wire_um {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
  expr {[[$net getWire] getLength] / $::unit}
}

# a table of hops: each cell with its arc delay, and the wire from its output to the next cell; the
# launching register's arc counts from its clock pin's late arrival
proc write_hops {out path distances} {
  puts $out [format "  %-52s %-24s %8s %8s %8s %8s" cell master cell_ps wire_ps wire_um spare_um]
  set steps {}
  set last ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    lappend steps [list [get_property $point pin] $arrival [expr {$last eq "" ? 0.0 : $arrival - $last}]]
    set last $arrival
  }
  for {set index 0} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps $index] pin arrival increment
    set wire_delay [expr {$index + 1 < [llength $steps] ? [lindex $steps [expr {$index + 1}] 2] : 0.0}]
    if {[get_property $pin is_port]} {
      puts $out [format "  %-52s %-24s %8s %8.1f %8.1f %8s" [get_full_name $pin] port - $wire_delay \
        [wire_um [[ord::get_db_block] findNet [get_full_name $pin]]] -]
      continue
    }
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$index == 0} {
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
      set increment [expr {[llength $clock_pin] ? $arrival - [get_property $clock_pin arrival_max_rise] : 0.0}]
    }
    set name [get_full_name $cell]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set away [expr {[dict exists $distances $name] ? [format %.1f [dict get $distances $name]] : "-"}]
    puts $out [format "  %-52s %-24s %8.1f %8.1f %8.1f %8s" $name [get_property $cell ref_name] $increment \
      $wire_delay [wire_um $net] $away]
  }
  lassign [lindex $steps end] pin arrival
  puts $out [format "  endpoint %s arrival %.1f slack %.1f" [get_full_name $pin] $arrival [get_property $path slack]]
}

# cone choice
set domains [register_domains]
set unit_pattern "^([join $trial(units) |])\\."
set cones {}
set larger 0
set blocked {}
set blocked_cones 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $unit_pattern [$inst getName]]} continue
  if {![dict exists $domains [$inst getName]] || [dict get $domains [$inst getName]] ne "clk_core"} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set cone [cone_of $data $trial(cone_search)]
  if {![llength $cone]} {
    incr larger
    continue
  }
  lassign $cone gates outside
  if {![llength $gates]} continue
  dict set cones [$inst getName] $gates
}

set core_slacks {}
set core_before {}
foreach path [find_timing_paths -path_delay max -corner slow -path_group clk_core -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6] {
  lappend core_slacks [get_property $path slack]
  dict set core_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set core_slacks [lsort -real $core_slacks]
set median [lindex $core_slacks [expr {[llength $core_slacks] / 2}]]

# Two registers of one unit whose cones share gates, with 13 to 17 gates of which at least 8 are logic
# and at most a third repeaters; of those the pair whose worse setup slack lies nearest the median.
set sharing {}
dict for {name gates} $cones {
  foreach gate $gates {
    dict lappend sharing [$gate getName] $name
  }
}
set pairs {}
dict for {gate names} $sharing {
  for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
      set pair [lsort [list [lindex $names $first] [lindex $names $second]]]
      if {[lindex [split [lindex $pair 0] .] 0] eq [lindex [split [lindex $pair 1] .] 0]} {
        dict set pairs $pair 1
      }
    }
  }
}
set sized 0
set mostly_repeaters 0
set choices {}
foreach pair [dict keys $pairs] {
  set union {}
  foreach name $pair {
    foreach gate [dict get $cones $name] {
      dict set union [$gate getName] $gate
    }
  }

  set function {}
  foreach {name gate} $union {
    if {[regexp {^_[0-9]+_$} $name] || [kind_of [[$gate getMaster] getName]] ni $trial(repeaters)} {
      dict set function $name $gate
    }
  }
  set size [dict size $function]
  if {$size < $trial(cone_low) || $size > $trial(cone_high)} continue
  set outside {}
  foreach gate [dict values $union] {
    if {[kind_of [[$gate getMaster] getName]] eq ""} {
      regexp {^([A-Za-z0-9]+?)x[0-9p]} [[$gate getMaster] getName] -> kind
      dict set outside $kind 1
    }
  }
  if {[dict size $outside]} {
    incr blocked_cones
    foreach kind [dict keys $outside] { dict incr blocked $kind }
    continue
  }
  incr sized
  set kinds [lmap gate [dict values $function] { kind_of [[$gate getMaster] getName] }]
  set repeaters [llength [lmap kind $kinds { expr {$kind in $trial(repeaters) ? 1 : [continue]} }]]
  if {$repeaters > $trial(max_repeater_share) * $size || $size - $repeaters < $trial(min_logic)} {
    incr mostly_repeaters
    continue
  }
  set slacks [lmap name $pair { worst_slack max slow -to [sta_pin [[$block findInst $name] findITerm D]] }]
  if {"-" in $slacks} continue
  set slack [tcl::mathfunc::min {*}$slacks]
  set substituted [lsort [lmap kind $kinds { expr {[dict exists $trial(substitutes) $kind] ? $kind : [continue]} }]]
  set clock [expr {[free_clock [[$block findInst [lindex $pair 0]] findITerm CLK]] ? "free" : "gated"}]
  lappend choices [list [expr {abs($slack - $median)}] $pair [dict values $union] $slack $repeaters $substituted $clock $size]
}

puts $report "cone"
puts $report "  clk_core registers in [join $trial(units) {, }] with a cone of $trial(cone_search) gates at most: [dict size $cones] ($larger larger)"
puts $report "  pairs of them in one unit with $trial(cone_low) to $trial(cone_high) gates besides repair's, with a kind that the spares cannot rebuild: $blocked_cones"
puts $report "    [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $blocked] { string cat $kind " " $count }] {, }]"
puts $report "  pairs of them in one unit with $trial(cone_low) to $trial(cone_high) gates besides repair's, all of kinds that the spares rebuild: $sized"
puts $report "  of those with fewer than $trial(min_logic) logic gates or over [expr {round(100 * $trial(max_repeater_share))}]% repeaters: $mostly_repeaters"
puts $report "  candidates: [llength $choices]"
puts $report [format "  clk_core endpoints at SS: %d, median setup slack %.1f ps" [llength $core_slacks] $median]
if {![llength $choices]} {
  close $report
  error "no pair of registers with a cone of $trial(cone_low) to $trial(cone_high) gates, mostly logic"
}
set choices [lsort -real -index 0 $choices]
lassign [lindex $choices 0] slack_off pair cone_gates pair_slack
set flops [lmap name $pair { $block findInst $name }]
puts $report [format "  %-90s %5s %7s %9s %8s %8s %6s  %s" "candidates, the 20 nearest the median" gates repair repeaters slack from_median clock substitutes]
foreach choice [lrange $choices 0 19] {
  lassign $choice off candidate gates slack repeaters substituted clock size
  puts $report [format "  %-90s %5d %7d %9d %8.1f %8.1f %6s  %s" [join $candidate { and }] $size [expr {[llength $gates] - $size}] $repeaters \
    $slack $off $clock [expr {[llength $substituted] ? [join $substituted] : "-"}]]
}
puts $report [format "  chosen: %s, %d gates, worst setup slack %.1f ps" [join $pair { and }] [llength $cone_gates] $pair_slack]
puts $report "  cone gates: [join [lsort [lmap gate $cone_gates { regsub {_ASAP7.*} [[$gate getMaster] getName] {} }]]]"

# spares not in use: inputs on tie nets, outputs driving nothing
set spare_gates {}
set spare_flops {}
set ties {low {} high {}}
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { return 0 }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> number role]} continue
  set master_name [[$inst getMaster] getName]
  if {$role eq "tie_low"} {
    dict lappend ties low $inst [[$inst findITerm L] getNet]
  } elseif {$role eq "tie_high"} {
    dict lappend ties high $inst [[$inst findITerm H] getNet]
  } elseif {$role eq "flop"} {
    if {[free_clock [$inst findITerm CLK]] && [unused $inst]} { lappend spare_flops $inst }
  } elseif {[kind_of $master_name] in $trial(kinds) && [unused $inst]} {
    dict lappend spare_gates [kind_of $master_name] $inst
  }
}
puts $report "  unused spares: [llength [concat {*}[dict values $spare_gates]]] gates, [llength $spare_flops] flops on clk_core"

# Each slot (a spare of a gate's plan, or a flop) to the nearest unused spare of its kind, shortest
# distances first.
proc assign {slots} {
  set options {}
  foreach slot $slots {
    lassign $slot cell index kind
    set spares [expr {$kind eq "flop" ? $::spare_flops : ([dict exists $::spare_gates $kind] ? [dict get $::spare_gates $kind] : {})}]
    foreach spare $spares {
      lappend options [list [distance $cell $spare] $slot $spare]
    }
  }
  set taken {}
  set chosen {}
  foreach option [lsort -real -index 0 $options] {
    lassign $option away slot spare
    if {[dict exists $chosen $slot] || [dict exists $taken $spare]} continue
    dict set chosen $slot [list $spare $away]
    dict set taken $spare 1
  }
  foreach slot $slots {
    if {![dict exists $chosen $slot]} { error "no unused spare for [[lindex $slot 0] getName] ([lindex $slot 2])" }
  }
  foreach spare [dict keys $taken] {
    foreach kind [dict keys $::spare_gates] {
      dict set ::spare_gates $kind [lsearch -all -inline -not -exact [dict get $::spare_gates $kind] $spare]
    }
  }
  return $chosen
}
set slots {}
foreach gate $cone_gates {
  set index 0
  foreach spare_plan [plan_of $gate] {
    lappend slots [list $gate $index [lindex $spare_plan 0]]
    incr index
  }
}
set gate_map [assign $slots]
set flop_map {}
dict for {slot entry} [assign [lmap flop $flops { list $flop 0 flop }]] {
  dict set flop_map [lindex $slot 0] $entry
}

proc nearest_tie {inst polarity} {
  set best ""
  foreach {tie net} [dict get $::ties $polarity] {
    set away [distance $inst $tie]
    if {$best eq "" || $away < [lindex $best 0]} { set best [list $away $net] }
  }
  lindex $best 1
}

# the functional loads of a register's output: all but its own pins and scan inputs
proc functional_loads {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ([[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$inst getMaster]])} continue
    lappend loads $iterm
  }
  return $loads
}

proc endpoint_slacks {flop loads} {
  set data [sta_pin [$flop findITerm D]]
  set clock [sta_pin [$flop findITerm CLK]]
  set through [lmap iterm $loads { sta_pin $iterm }]
  set figures [list [worst_slack max slow -to $data] [worst_slack min fast -to $data]]
  if {[llength $through]} {
    lappend figures [worst_slack max slow -from $clock -through $through] [worst_slack min fast -from $clock -through $through]
  } else {
    lappend figures - -
  }
  return $figures
}

# hold at FF from the old register into the scan inputs on its output
proc scan_hold {flop} {
  set scan {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} { lappend scan [sta_pin $iterm] }
  }
  if {![llength $scan]} { return - }
  worst_slack min fast -from [sta_pin [$flop findITerm CLK]] -to $scan
}

# before the edit
set before {}
foreach flop $flops {
  dict set before [$flop getName] [list {*}[endpoint_slacks $flop [functional_loads $flop]] [scan_hold $flop]]
}
set design_before [list [design_worst max slow] [design_worst min fast]]
set old_data [lmap flop $flops { sta_pin [$flop findITerm D] }]
set path_before [lindex [find_timing_paths -path_delay max -corner slow -to $old_data] 0]
puts $report "\nworst setup path into the cone before the edit, at SS"
write_hops $report $path_before {}

set placement {}
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# metal-only edits
global_route -start_incremental
set touched {}
set pending {}
set wire_before {}
set dont_touch_nets {}
set dont_touch_cells {}
proc touch {net} {
  global touched pending wire_before dont_touch_nets
  if {$net eq "NULL"} return
  if {![dict exists $touched [$net getName]]} {
    dict set wire_before [$net getName] [wire_um $net]
  }
  dict set touched [$net getName] $net
  dict set pending [$net getName] $net
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set dont_touch_nets [$net getName] $net
  }
}
proc move {iterm net} {
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
proc release {spare} {
  if {[$spare isDoNotTouch]} {
    $spare setDoNotTouch 0
    lappend ::dont_touch_cells $spare
  }
}

# A gate whose output also feeds logic outside the cone, or a gate that stays, stays for that logic,
# as a fix would leave it, and its spares drive a copy of the net that reaches only the cone.
set cone_names [lmap gate $cone_gates { $gate getName }]
set staying {}
set changed 1
while {$changed} {
  set changed 0
  foreach gate $cone_gates {
    if {[dict exists $staying [$gate getName]]} continue
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set shared [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_name [[$load getInst] getName]
        if {[dict exists $staying $load_name]} { set shared 1 }
        if {$load_name in $cone_names || ($load_name in $pair && [[$load getMTerm] getName] eq "D")} continue
        set shared 1
      }
      if {$shared} {
        dict set staying [$gate getName] $net
        set changed 1
      }
    }
  }
}
set copies {}
dict for {name net} $staying {
  dict set copies [$net getName] [odb::dbNet_create $block ${name}_cone]
}
proc cone_net {net} {
  if {$net ne "NULL" && [dict exists $::copies [$net getName]]} {
    return [dict get $::copies [$net getName]]
  }
  return $net
}
puts $report "  cone gates that also feed other logic and stay, their spares on a copy of the net: [dict size $copies]"

# A gate's spares take its inputs and its output net by the plan, on the copies where there are, and
# a spare input that the plan ties keeps its tie where it already has the right one. A gate that
# feeds only the cone has its inputs moved to the nearest tie-low net, so that none floats and the
# cone's nets do not reach back to the old places.
set distances {}
set substitutions {}
foreach gate $cone_gates {
  set plan [plan_of $gate]
  set inner ""
  for {set index 0} {$index < [llength $plan]} {incr index} {
    lassign [dict get $gate_map [list $gate $index [lindex $plan $index 0]]] spare away
    release $spare
    dict set distances [$spare getName] $away
    dict lappend substitutions $gate [list $spare $away]
    foreach {spare_pin source} [lrange [lindex $plan $index] 1 end] {
      set target [$spare findITerm $spare_pin]
      if {$target eq "NULL"} { error "spare [$spare getName] has no pin $spare_pin" }
      if {$source in {low high}} {
        set now [$target getNet]
        if {$now eq "NULL" || ![string match *_$source [$now getName]]} { move $target [nearest_tie $spare $source] }
      } elseif {$source eq "inner"} {
        if {$inner eq ""} { set inner [odb::dbNet_create $block [$spare getName]_y] }
        move $target $inner
      } elseif {[$gate findITerm $source] eq "NULL" || [[$gate findITerm $source] getNet] eq "NULL"} {
        error "[$gate getName] has no net on $source"
      } else {
        move $target [cone_net [[$gate findITerm $source] getNet]]
      }
    }
  }
  set output [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
  if {[dict exists $copies [$output getName]]} continue
  set tie [nearest_tie $gate low]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      move $iterm $tie
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# A spare flop takes the register's data and its functional loads on a net of its own, the spare
# gates included. The old scan flop keeps its clock, scan input and scan loads, with its data tied low.
# Where a buffer on its output feeds both functional loads and the next scan input, the scan input goes
# back onto the old output, so that the chain keeps its order and polarity.
dict for {flop entry} $flop_map {
  lassign $entry spare away
  release $spare
  dict set distances [$spare getName] $away
  set scan_net [[$flop findITerm QN] getNet]
  set loads [functional_loads $flop]
  move [$spare findITerm D] [cone_net [[$flop findITerm D] getNet]]
  move [$flop findITerm D] [nearest_tie $flop low]
  set output [odb::dbNet_create $block [$spare getName]_qn]
  move [$spare findITerm QN] $output
  if {![free_clock [$flop findITerm CLK]]} {
    puts $report "  [$spare getName] clock taken from [[[$spare findITerm CLK] getNet] getName] to the register's gated clock [[[$flop findITerm CLK] getNet] getName]"
    move [$spare findITerm CLK] [[$flop findITerm CLK] getNet]
  }
  foreach load $loads {
    set load_inst [$load getInst]
    if {[$load_inst findITerm Y] ne "NULL" && [[$load_inst findITerm Y] getNet] ne "NULL"} {
      set load_net [[$load_inst findITerm Y] getNet]
      foreach far [$load_net getITerms] {
        if {[[$far getMTerm] getName] ne "SI" || ![is_scan_flop [[$far getInst] getMaster]]} continue
        if {![string match BUF* [[$load_inst getMaster] getName]]} { error "[$flop getName]: the scan path passes [$load_inst getName]" }
        move $far $scan_net
        puts $report "  scan input [[$far getInst] getName] taken from [$load_inst getName] back to [$flop getName]"
      }
      foreach bterm [$load_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { error "[$flop getName]: a scan output behind [$load_inst getName]" }
      }
    }
    move $load $output
  }
  foreach bterm [$scan_net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      touch $scan_net
      $bterm disconnect
      $bterm connect $output
    }
  }
}

# Nets touched since the last round lose their wires and are routed again, then the layout is extracted.
proc route_round {round} {
  global pending dont_touch_nets dont_touch_cells stage_reports route platform build
  dict for {name net} $pending {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set pending {}
  global_route -end_incremental
  detailed_route -output_drc $stage_reports/drc_round$round.rpt -droute_end_iter $route(end_iteration) -verbose 1
  foreach net [dict values $dont_touch_nets] { $net setDoNotTouch 1 }
  foreach spare $dont_touch_cells { $spare setDoNotTouch 1 }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/spare_trial.spef
  read_spef $build/spare_trial.spef
  count_markers $stage_reports/drc_round$round.rpt
}

# The paths that the edit touched: those through the driver of a touched net that is not a tie, and
# those from and to the registers on a touched clock net, whose clock arrives as its new wire gives.
proc touched_scopes {} {
  set through {}
  set clocks {}
  set inputs {}
  dict for {name net} $::touched {
    if {[is_tie $net]} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![is_flop [$inst getMaster]]} continue
      set clocked 1
      lappend clocks [sta_pin $iterm]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL" && ![is_tie [$input getNet]]} {
          lappend inputs [sta_pin $input]
        }
      }
    }
    set driver [driver_iterm $net]
    if {!$clocked && $driver ne "NULL"} { lappend through [sta_pin $driver] }
  }
  set scopes [list [list -through $through]]
  if {[llength $clocks]} {
    lappend scopes [list -from $clocks] [list -to $inputs]
  }
  return $scopes
}
proc touched_misses {delay corner margin} {
  set misses {}
  foreach scope [touched_scopes] {
    foreach path [find_timing_paths {*}$scope -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $misses $name] || [get_property $path slack] < [lindex [dict get $misses $name] 1]} {
        dict set misses $name [list [get_property $path endpoint] [get_property $path slack]]
      }
    }
  }
  dict values $misses
}
proc touched_worst {delay corner} {
  set worst inf
  foreach scope [touched_scopes] {
    set slack [worst_slack $delay $corner {*}$scope]
    if {$slack ne "-"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Hold misses get spare buffers in series before their endpoint, one more each round, and setup misses
# are reported, since the spares are no faster than the cells that they replace.
set used_buffers {}
proc pad_with_spare {iterm} {
  global spare_gates trial distances used_buffers
  set best ""
  foreach spare [dict get $spare_gates BUF] {
    if {[[$spare getMaster] getName] ne $trial(hold_buffer)} continue
    set away [distance [$iterm getInst] $spare]
    if {$best eq "" || $away < [lindex $best 0]} { set best [list $away $spare] }
  }
  if {$best eq ""} { error "no unused spare buffer for [[$iterm getInst] getName]" }
  lassign $best away spare
  dict set spare_gates BUF [lsearch -all -inline -not -exact [dict get $spare_gates BUF] $spare]
  release $spare
  dict set distances [$spare getName] $away
  set output [odb::dbNet_create [ord::get_db_block] [$spare getName]_y]
  move [$spare findITerm A] [$iterm getNet]
  move [$spare findITerm Y] $output
  move $iterm $output
  lappend used_buffers [list [$spare getName] [[$spare getMaster] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $away]
}

set rounds {}
for {set round 1} {$round <= $trial(rounds)} {incr round} {
  set violations [route_round $round]
  set hold_misses [touched_misses min fast $trial(hold_margin)]
  set setup_misses [touched_misses max slow $trial(setup_margin)]
  lappend rounds [list $round $violations [touched_worst max slow] [touched_worst min fast] [llength $setup_misses] \
    [llength $hold_misses] [llength $used_buffers]]
  if {![llength $hold_misses] || $round == $trial(rounds)} break
  global_route -start_incremental
  foreach miss $hold_misses {
    lassign $miss pin slack
    if {[get_property $pin is_port]} continue
    pad_with_spare [sta::sta_to_db_pin $pin]
  }
}

# no cell added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement $name]} {
    lappend changed "added $name"
  } elseif {[dict get $placement $name] ne $now} {
    lappend changed "changed $name: [dict get $placement $name] to $now"
  }
  dict unset placement $name
}
foreach name [dict keys $placement] { lappend changed "removed $name" }
if {[llength $changed]} {
  puts $report "\ncells changed [llength $changed]"
  foreach line $changed {
    puts $report "  $line"
  }
  close $report
  error "the edit added, removed, moved or resized [llength $changed] cells"
}
write_db $build/spare_trial.odb

# after the edit
set after {}
dict for {flop entry} $flop_map {
  set spare [lindex $entry 0]
  set loads [lsearch -all -inline -not -exact [[[$spare findITerm QN] getNet] getITerms] [$spare findITerm QN]]
  dict set after [$flop getName] [list {*}[endpoint_slacks $spare $loads] [scan_hold $flop]]
}
set design_after [list [design_worst max slow] [design_worst min fast]]
set new_data [lmap entry [dict values $flop_map] { sta_pin [[lindex $entry 0] findITerm D] }]
set path_after [lindex [find_timing_paths -path_delay max -corner slow -to $new_data] 0]
report_checks -path_delay max -corner slow -to $new_data -format full_clock_expanded -fields {slew cap fanout} \
  > $stage_reports/setup_path.rpt
report_checks -path_delay min -corner fast -to $new_data -format full_clock_expanded > $stage_reports/hold_path.rpt
file delete $stage_reports/touched_hold_paths.rpt $stage_reports/touched_setup_paths.rpt
foreach scope [touched_scopes] {
  report_checks {*}$scope -path_delay min -corner fast -format full_clock_expanded >> $stage_reports/touched_hold_paths.rpt
  report_checks {*}$scope -path_delay max -corner slow -format full_clock_expanded >> $stage_reports/touched_setup_paths.rpt
}

puts $report "\nworst setup path into the cone after the edit, at SS"
write_hops $report $path_after $distances

set worst_touched {}
foreach scope [touched_scopes] {
  foreach path [find_timing_paths {*}$scope -path_delay max -corner slow] {
    if {![llength $worst_touched] || [get_property $path slack] < [get_property $worst_touched slack]} { set worst_touched $path }
  }
}
set end [get_full_name [get_property $worst_touched endpoint]]
puts $report "\nworst setup path through the touched nets after the edit, at SS"
write_hops $report $worst_touched $distances
puts $report [format "  endpoint slack before the edit %s" [expr {[dict exists $core_before $end] ? [format %.1f [dict get $core_before $end]] : "-"}]]

puts $report "\nspares, with their distance from the cell they replace"
foreach gate $cone_gates {
  foreach entry [dict get $substitutions $gate] {
    lassign $entry spare away
    puts $report [format "  %-52s %-24s %-18s %-24s %6.1f um" [$gate getName] [[$gate getMaster] getName] \
      [$spare getName] [[$spare getMaster] getName] $away]
  }
}
dict for {flop entry} $flop_map {
  lassign $entry spare away
  puts $report [format "  %-52s %-24s %-18s %-24s %6.1f um" [$flop getName] [[$flop getMaster] getName] \
    [$spare getName] [[$spare getMaster] getName] $away]
}

puts $report "\nhold buffers from the spares, each before an endpoint"
foreach entry $used_buffers {
  puts $report [format "  %-18s %-24s %-60s %6.1f um" {*}$entry]
}
puts $report "  total [llength $used_buffers]"

puts $report "\nrounds of routing, with the worst slack in ps of the paths through touched nets"
puts $report [format "  %5s %10s %9s %8s %12s %11s %8s" round violations setup_ss hold_ff setup_misses hold_misses buffers]
foreach line $rounds {
  puts $report [format "  %5s %10s %9s %8s %12s %11s %8s" {*}$line]
}

puts $report "\nendpoints, slack in ps: setup at SS and hold at FF at the data pin, then through the functional loads of QN,"
puts $report "then hold at FF from the old register into its scan loads"
puts $report [format "  %-52s %9s %9s %9s %9s %9s" register setup_d hold_d setup_qn hold_qn hold_scan]
dict for {name figures} $before {
  puts $report [format "  %-52s %9s %9s %9s %9s %9s  before" $name {*}$figures]
  puts $report [format "  %-52s %9s %9s %9s %9s %9s  after" $name {*}[dict get $after $name]]
}

puts $report "\nwires of the touched nets, in um"
set added 0.0
puts $report [format "  %-40s %9s %9s %9s" net before after added]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set now [wire_um $net]
  set was [dict get $wire_before $name]
  set added [expr {$added + $now - $was}]
  puts $report [format "  %-40s %9.1f %9.1f %9.1f" $name $was $now [expr {$now - $was}]]
}
puts $report [format "  %-40s %29.1f" total $added]

lassign [lindex $rounds end] round violations setup_touched hold_touched setup_count hold_count
set met [expr {!$setup_count && !$hold_count}]
puts $report "\ndesign"
puts $report "  router_violations $violations"
puts $report "  setup wns at SS before [lindex $design_before 0]"
puts $report "  setup wns at SS after [lindex $design_after 0]"
puts $report "  hold wns at FF before [lindex $design_before 1]"
puts $report "  hold wns at FF after [lindex $design_after 1]"
puts $report "  touched paths setup at SS $setup_touched, hold at FF $hold_touched"
puts $report "  cells changed 0"
puts $report "  touched paths [expr {$met ? "meet" : "miss"}] setup >= $trial(setup_margin) ps at SS and hold >= $trial(hold_margin) ps at FF"
close $report
if {!$met} { error "touched paths miss their margins: $setup_count setup, $hold_count hold" }
