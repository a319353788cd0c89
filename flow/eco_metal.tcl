source flow/settings/platform.tcl
source flow/settings/eco_metal.tcl
source flow/procs.tcl
set folder $reports/eco_metal
file mkdir $folder

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
proc json_name {name} { string map {\\ \\\\} $name }

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between cell centres, or from a point
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [expr {[llength $b] == 2 ? $b : [centre $b]}] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the one register of a name, which the ties that synthesis adds beside some registers also match
proc find_one {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]] && [[$inst getMaster] isSequential]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
  lindex $found 0
}

# The core reset: the synchronizer's last flop gives the inverse at QN, the first gate after it adds
# the test-mode term, and buffers and inverters spread it. Each net of the tree is kept with its
# polarity. The edit takes the nearest net that is high out of reset among the tree's first levels,
# since the leaves arrive late.
set reset_register [find_one $eco(reset_register)]
set reset_nets {}
set reset_tree {}
set reset_loaded {}
set tree [list [list [[output_iterm $reset_register] getNet] 0 1]]
for {set index 0} {$index < [llength $tree]} {incr index} {
  lassign [lindex $tree $index] net true level
  if {$true && $level <= $eco(reset_levels)} { lappend reset_nets $net }
  if {$true} { lappend reset_tree $net }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend tree [list [[output_iterm $inst] getNet] $true [expr {$level + 1}]]
    } elseif {[string match INV* $master]} {
      lappend tree [list [[output_iterm $inst] getNet] [expr {!$true}] [expr {$level + 1}]]
    } elseif {$level == 1 && [string match NAND2* $master]} {
      lappend tree [list [[output_iterm $inst] getNet] [expr {!$true}] [expr {$level + 1}]]
    }
  }
}
if {![llength $reset_nets]} { error "eco: no net of the core reset found from [$reset_register getName]" }

# spares: free when every input is on a tie net and the output is open
proc is_tie_net {net} { expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]]} }
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} { return 0 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_tie_net [$iterm getNet]]} { return 0 }
  }
  return 1
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *tie* [$inst getName]]} { lappend spares $inst }
}
set taken {}
proc nearest_spare {point prefix {crowded {}}} {
  global spares taken
  set best ""
  foreach spare $spares {
    if {![string match $prefix* [[$spare getMaster] getName]] || $spare in $taken || ![is_free_spare $spare]} continue
    set skip 0
    foreach pattern $crowded {
      if {[string match $pattern [$spare getName]]} { set skip 1 }
    }
    if {$skip} continue
    if {[string match DFF* $prefix] && ![string match *clk_core [[[$spare findITerm CLK] getNet] getName]]} continue
    if {$best eq "" || [distance $spare $point] < [distance $best $point]} { set best $spare }
  }
  if {$best eq ""} { error "eco: no free spare $prefix* near $point" }
  lappend taken $best
  return $best
}
proc cluster_net {spare value} {
  global block
  regexp {^spare_(\d+)_} [$spare getName] -> number
  $block findNet spare_${number}_[expr {$value eq "high" ? "high" : "low"}]
}

proc point_of {instances} {
  set x 0
  set y 0
  foreach inst $instances {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]
}

# Spares and tie nets carry dont_touch against repair, which also bars a connection: it is lifted for
# the move and set again.
set moves {}
proc connect {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
  foreach {object value} $held { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  foreach {object value} $held { $object setDoNotTouch $value }
}

proc move {iterm net} {
  global moves
  lappend moves [list [$iterm getInst] [[$iterm getMTerm] getName] [$iterm getNet] $net]
  connect $iterm $net
}

# A data input taken before its reset: the input of the AND2 that drives the register's data input
# that is not a net of the reset tree.
proc ungated {net} {
  global reset_tree
  set gate [[driver_iterm $net] getInst]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    error "eco: [$gate getName] drives [$net getName] but is no AND2"
  }
  set others {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni $reset_tree} { lappend others [$iterm getNet] }
  }
  if {[llength $others] != 1} { error "eco: [$gate getName] has [llength $others] inputs off the reset tree" }
  set source [lindex $others 0]
  list $source [list [[driver_iterm $source] getInst]]
}

# each source of a gate as a net, with the cells that anchor a gate that reads it
proc source_net {source} {
  global registers gate_nets gate_spares
  if {[regexp {^(D|Q|U):(.+)$} $source -> side name]} {
    set register [dict get $registers $name]
    if {$side eq "D"} {
      set net [[$register findITerm D] getNet]
      return [list $net [list $register [[driver_iterm $net] getInst]]]
    }
    if {$side eq "U"} {
      return [ungated [[$register findITerm D] getNet]]
    }
    return [list [[$register findITerm QN] getNet] [list $register]]
  }
  if {[dict exists $gate_spares $source]} {
    return [list [dict get $gate_nets $source] [list [dict get $gate_spares $source]]]
  }
  return [list [dict get $gate_nets $source] {}]
}

# the edit: each decoder's registers and new nets, then the spares gate by gate, the decoders taking
# turns so that neither takes all the nearest ones, then each decoder's inputs and moved pins
set used_spares {}
set new_nets {}
set bypassed {}
set checked_registers {}
set state [dict create]
foreach decoder $eco(decoders) {
  set registers [dict create]
  foreach {name pattern} $eco(registers) {
    dict set registers $name [find_one $decoder.$pattern]
  }
  foreach inst [dict values $registers] { lappend checked_registers [plain [$inst getName]] }

  # a net for each gate's output, named after the decoder and the gate
  set gate_nets [dict create]
  foreach {name prefix pins} $eco(gates) {
    set net [odb::dbNet_create $block ${decoder}_eco_$name]
    dict set gate_nets $name $net
    lappend new_nets [$net getName]
  }

  # the D-input nets that the targets leave, read before any pin moves
  set old_inputs [dict create]
  foreach {register gate} $eco(targets) {
    dict set old_inputs $register [[[dict get $registers $register] findITerm D] getNet]
  }
  dict set state $decoder [dict create registers $registers gate_nets $gate_nets gate_spares {} \
    old_inputs $old_inputs home [point_of [dict values $registers]]]
}

proc use_state {decoder} {
  global state registers gate_nets gate_spares
  set registers [dict get $state $decoder registers]
  set gate_nets [dict get $state $decoder gate_nets]
  set gate_spares [dict get $state $decoder gate_spares]
}

foreach {name prefix pins} $eco(gates) {
  foreach decoder $eco(decoders) {
    use_state $decoder

    # the cells that a gate connects to, or the decoder's registers when none is placed yet
    set anchors {}
    foreach {pin source} $pins {
      if {$source in {high low reset}} continue
      lassign [source_net $source] net cells
      lappend anchors {*}$cells
    }
    foreach {register gate} $eco(targets) {
      if {$gate eq $name} { lappend anchors [dict get $registers $register] }
    }
    foreach {other other_prefix other_pins} $eco(gates) {
      if {[dict exists $gate_spares $other] && [lsearch -exact $other_pins $name] >= 0} {
        lappend anchors [dict get $gate_spares $other]
      }
    }
    set point [expr {[llength $anchors] ? [point_of $anchors] : [dict get $state $decoder home]}]
    set crowded {}
    if {[dict exists $pins B2] && [dict get $pins B1] ne [dict get $pins B2]} { set crowded $eco(crowded) }
    set spare [nearest_spare $point $prefix $crowded]
    dict set state $decoder gate_spares $name $spare
    lappend used_spares [list $decoder $name $spare [expr {double([distance $spare $point]) / $dbu}]]
    move [output_iterm $spare] [dict get $gate_nets $name]
  }
}

foreach decoder $eco(decoders) {
  use_state $decoder

  # inputs: sources, the cluster's ties, and the reset net nearest the spare
  foreach {name prefix pins} $eco(gates) {
    set spare [dict get $gate_spares $name]
    foreach {pin source} $pins {
      set iterm [$spare findITerm $pin]
      if {$source in {high low}} {
        set net [cluster_net $spare $source]
      } elseif {$source eq "reset"} {
        # the nearest net of the tree that the edit has not loaded yet, so that no buffer of the tree
        # takes more than one new input
        set net ""
        foreach candidate $reset_nets {
          if {$candidate in $reset_loaded} continue
          set driver [driver_iterm $candidate]
          if {$net eq "" || [distance [$driver getInst] $spare] < $best} {
            set net $candidate
            set best [distance [$driver getInst] $spare]
          }
        }
        if {$net eq ""} { error "eco: every net of the core reset's first levels already takes a new input" }
        lappend reset_loaded $net
      } else {
        set net [lindex [source_net $source] 0]
      }
      if {[$iterm getNet] ne $net} { move $iterm $net }
    }
  }

  # the targets' data inputs move to the edit's gates; each old input net is kept for the gates
  # that read it, or left without loads
  foreach {register gate} $eco(targets) {
    move [[dict get $registers $register] findITerm D] [dict get $gate_nets $gate]
  }
  dict for {register net} [dict get $state $decoder old_inputs] {
    if {![llength [loads $net]]} {
      set gate [[driver_iterm $net] getInst]
      lappend bypassed [list $decoder $register [plain [$gate getName]] [[$gate getMaster] getName]]
    }
  }
}

# every changed net with its pins before and after
set touched [dict create]
foreach move $moves {
  lassign $move inst pin old new
  foreach net [list $old $new] side {removed added} {
    if {$net eq "NULL"} continue
    dict lappend touched [$net getName] [list $side $inst $pin]
  }
}

proc pin_json {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  format {{"instance": "%s", "pin": "%s", "layer": "%s", "box": [%d, %d, %d, %d]}} \
    [json_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# names as the DEF writes them, brackets escaped, since the wiring steps read DEF files
set json [open $folder/edit.json w]
puts $json [format "{\"window\": %d, \"nets\": {" [expr {round($eco(window) * $dbu)}]]
set first 1
set route {}
dict for {name changes} $touched {
  set net [$block findNet $name]
  set new [expr {$name in $new_nets}]
  set removed [lmap change $changes { expr {[lindex $change 0] eq "removed" ? [lrange $change 1 2] : [continue]} }]
  set added [lmap change $changes { expr {[lindex $change 0] eq "added" ? [lrange $change 1 2] : [continue]} }]
  set pins [lmap iterm [$net getITerms] { pin_json $iterm }]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [format {{"instance": "PIN", "pin": "%s", "layer": "M4", "box": [%d, %d, %d, %d]}} \
      [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {!$first} { puts $json "," }
  set first 0
  puts -nonewline $json [format {  "%s": {"new": %s, "removed": [%s], "added": [%s], "pins": [%s]}} [json_name $name] \
    [expr {$new ? "true" : "false"}] \
    [join [lmap pair $removed { format {["%s", "%s"]} [json_name [[lindex $pair 0] getName]] [lindex $pair 1] }] ", "] \
    [join [lmap pair $added { format {["%s", "%s"]} [json_name [[lindex $pair 0] getName]] [lindex $pair 1] }] ", "] \
    [join $pins ", "]]
  if {$new} {
    lappend route [list [json_name $name] $name [lmap iterm [$net getITerms] { pin_json $iterm }]]
  } elseif {[llength $added]} {
    # The branch starts at the net's driver, whose output pin the router can always reach; a load
    # pin that lies nearer can be shut in by the wiring held round it.
    set new_iterms [lmap pair $added { [lindex $pair 0] findITerm [lindex $pair 1] }]
    set best [driver_iterm $net]
    if {$best ne "NULL" && $best in $new_iterms} { set best "NULL" }
    if {$best eq "NULL"} {
      set best ""
      foreach iterm [$net getITerms] {
        if {$iterm in $new_iterms} continue
        set score 0
        foreach other $new_iterms { incr score [distance [$iterm getInst] [$other getInst]] }
        if {$best eq "" || $score < $best_score} { set best $iterm; set best_score $score }
      }
    }
    if {$best eq ""} { error "eco: net $name gains pins but keeps none to start a branch from" }
    lappend route [list [json_name $name] $name [lmap iterm [concat [list $best] $new_iterms] { pin_json $iterm }]]
  }
}
puts $json "\n}, \"route\": {"
puts $json [join [lmap item $route {
  lassign $item key name pins
  format {  "%s": {"net": "%s", "pins": [%s]}} $key $key [join $pins ", "]
}] ",\n"]
puts $json "}}"
close $json

# report: the spares and their distances, the gates left unused, the moved pins
set report [open $folder/edit.rpt w]
puts $report "core reset: [llength $reset_nets] nets high out of reset, from [plain [$reset_register getName]]"
puts $report "spares used: [llength $used_spares] for [llength $eco(decoders)] decoders"
foreach item $used_spares {
  lassign $item decoder name spare reach
  puts $report [format "  %s %s on %s (%s), %.1f um from its anchors" $decoder $name [$spare getName] \
    [[$spare getMaster] getName] $reach]
}
puts $report "gates left unused: [llength $bypassed]"
foreach item $bypassed {
  lassign $item decoder register gate master
  puts $report "  $decoder $register: $gate ($master) drove the old data input alone"
}
puts $report "pins moved: [llength $moves]"
foreach move $moves {
  lassign $move inst pin old new
  puts $report "  [plain [$inst getName]]/$pin: [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}] -> [plain [$new getName]]"
}
puts $report "nets whose pins changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
close $report

# Spares that the edit connects: its gates, and each tie cell whose net now reaches a pin outside
# its cluster. The spare check counts them as used.
set used [llength $used_spares]
dict for {name changes} $touched {
  if {![regexp {^spare_(\d+)_(low|high)$} $name -> number]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    if {![string match spare_${number}_* [[$iterm getInst] getName]]} { incr used; break }
  }
}
set out [open $folder/spares_used.txt w]
puts $out $used
close $out

# the sign-off goal on rerouted nets, which make compares with the committed copy
set out [open $folder/edit.toml w]
puts $out "# The nets whose pins the metal-only edit changed, counted by flow/eco_metal.tcl on the edited layout"
puts $out "# (build/eco/reports/eco_metal/edit.toml). Only these nets may be routed again. make signoff stops"
puts $out "# when this copy differs from the one that the edit gives: copy the new one here after a change of"
puts $out "# the edit."
puts $out "\[\[goal\]\]"
puts $out "figure = \"nets_rerouted\""
puts $out "max = [dict size $touched]"
close $out

# each spare flop of the edit with the register of the patched RTL that it stands for
set out [open $folder/flops.txt w]
foreach item $used_spares {
  lassign $item decoder name spare
  if {[dict exists $eco(flops) $name]} { puts $out "[$spare getName] $decoder.[dict get $eco(flops) $name]" }
}
close $out

# the registers whose stored polarity the edit assumes, for the reset-value check
set out [open $folder/registers.txt w]
puts $out [join $checked_registers \n]
close $out

write_def $folder/edit.def
