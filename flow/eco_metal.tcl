source flow/settings/platform.tcl
source flow/settings/eco_metal.tcl
source flow/procs.tcl
set folder $reports/eco_metal
file mkdir $folder

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [plain $name]]} { return 1 }
  }
  return 0
}

proc is_register {inst} { [$inst getMaster] isSequential }

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between cell centres
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# write-enable cone: from the macros' enable pins back to their registers, and from those registers'
# data inputs back to the next registers
proc walk {frontier} {
  global cone
  set registers {}
  while {[llength $frontier]} {
    set iterm [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [driver_iterm $net]] eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {$inst ni $registers} { lappend registers $inst }
      continue
    }
    if {[dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend frontier $input }
    }
  }
  return $registers
}

set cone [dict create]
set pins {}
foreach inst [$block getInsts] {
  if {[matches [$inst getName] $eco(macros)]} {
    foreach pin $eco(enable_pins) { lappend pins [$inst findITerm $pin] }
  }
}
set rank [walk $pins]
set sources {}
foreach inst [walk [lmap inst $rank { $inst findITerm D }]] {
  if {[matches [$inst getName] $eco(sources)]} { lappend sources $inst }
}

# where the response bit enters: loads of its register's output, through buffers and inverters,
# that lie in the cone, with the input value that stands for no response
set response {}
foreach inst [$block getInsts] {
  if {[matches [$inst getName] $eco(response)]} { lappend response $inst }
}
if {[llength $response] != 1} { error "eco: [llength $response] registers match $eco(response)" }
set response [lindex $response 0]
set output [lindex [lmap iterm [$response getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
set inverted [string match *N [[$output getMTerm] getName]]
set tree [list [list [$output getNet] $inverted]]
set entries {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  lassign [lindex $tree $index] net inverted
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cone [$inst getName]]} continue
    if {[string match BUF* $master]} {
      lappend tree [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend tree [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      lappend entries [list $iterm $inverted]
    }
  }
}
if {[llength $entries] != 1} { error "eco: the response bit enters the cone at [llength $entries] pins" }
lassign [lindex $entries 0] entry tie_value
set entry_inst [$entry getInst]
set response_net [$entry getNet]

# Each net after the entry gate leads to write registers, to other registers, or to both. A gate
# whose output leads to both is shared: it keeps the write registers, and a copy from spares takes
# the loads that lead elsewhere.
proc is_write_endpoint {iterm} {
  global eco
  set inst [$iterm getInst]
  if {[matches [$inst getName] $eco(write_registers)]} { return 1 }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    foreach load [loads $gated] {
      if {![matches [[$load getInst] getName] $eco(write_registers)]} { return 0 }
    }
    return 1
  }
  return 0
}

set reach [dict create]
proc reach {net} {
  global reach
  set name [$net getName]
  if {[dict exists $reach $name]} { return [dict get $reach $name] }
  dict set reach $name {0 0}
  set write 0
  set other 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_register $inst] || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      if {[is_write_endpoint $iterm]} { set write 1 } else { set other 1 }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [reach [$out getNet]] w o
        set write [expr {$write || $w}]
        set other [expr {$other || $o}]
      }
    }
  }
  dict set reach $name [list $write $other]
  return [list $write $other]
}

set shared {}
set frontier [list [$entry_inst findITerm Y]]
while {[llength $frontier]} {
  set out [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [$out getNet]
  lassign [reach $net] write other
  if {!($write && $other)} continue
  lappend shared [$out getInst]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
    set y [$inst findITerm Y]
    if {$y ne "NULL" && [lsearch $shared $inst] < 0} { lappend frontier $y }
  }
}

# spares: free when every input is on a tie net and the output is open
proc is_tie_net {net} { expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]]} }
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} { return 0 }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
  }
  return 1
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *tie* [$inst getName]]} { lappend spares $inst }
}
set taken {}
proc nearest_spare {near prefix} {
  global spares taken
  set best ""
  foreach spare $spares {
    if {![string match $prefix* [[$spare getMaster] getName]] || $spare in $taken || ![is_free_spare $spare]} continue
    if {$best eq "" || [distance $spare $near] < [distance $best $near]} { set best $spare }
  }
  if {$best eq ""} { error "eco: no free spare $prefix* for [$near getName]" }
  lappend taken $best
  return $best
}
proc cluster_net {spare value} {
  global block
  regexp {^spare_(\d+)_} [$spare getName] -> number
  $block findNet spare_${number}_[expr {$value ? "high" : "low"}]
}
proc nearest_tie {near value} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_tie_(low|high)$} [$inst getName] -> kind]} continue
    if {($kind eq "high") != $value} continue
    if {$best eq "" || [distance $inst $near] < [distance $best $near]} { set best $inst }
  }
  [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet
}

# the edit, recorded pin by pin
set moves {}
# Spares and tie nets carry dont_touch against repair, which also bars a connection: it is lifted for
# the move and set again.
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

# copies of the shared gates, in cone order, each on the nearest free spare of a kind that gives its function
set copies [dict create]
set copy_nets [dict create]
set new_nets {}
foreach inst $shared {
  set master [[$inst getMaster] getName]
  set found 0
  foreach {prefix spare_prefix pin_map ties} $eco(kinds) {
    if {[regexp "^${prefix}x" $master]} { set found 1; break }
  }
  if {!$found} { error "eco: no spare kind gives $master ([$inst getName])" }
  set spare [nearest_spare $inst $spare_prefix]
  set net [odb::dbNet_create $block [plain [[[$inst findITerm Y] getNet] getName]]_eco]
  dict set copies [$inst getName] [list $spare $pin_map $ties]
  dict set copy_nets [[[$inst findITerm Y] getNet] getName] $net
  lappend new_nets [$net getName]
  connect [$spare findITerm Y] $net
  lappend moves [list $spare Y NULL $net]
}
dict for {name copy} $copies {
  lassign $copy spare pin_map ties
  set inst [$block findInst $name]
  foreach {from to} $pin_map {
    set source [[$inst findITerm $from] getNet]
    if {[dict exists $copy_nets [$source getName]]} { set source [dict get $copy_nets [$source getName]] }
    move [$spare findITerm $to] $source
  }
  foreach {pin value} $ties {
    set tie [cluster_net $spare $value]
    if {[[$spare findITerm $pin] getNet] ne $tie} { move [$spare findITerm $pin] $tie }
  }
}

# loads of a shared net that lead only elsewhere move to its copy
foreach inst $shared {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [loads $net] {
    set load [$iterm getInst]
    if {[lsearch $shared $load] >= 0} continue
    set leads_to_write 0
    if {[is_register $load] || [string match ICG* [[$load getMaster] getName]]} {
      set leads_to_write [is_write_endpoint $iterm]
    } else {
      lassign [reach [[$load findITerm Y] getNet]] leads_to_write other
      if {$leads_to_write && $other} { error "eco: [$load getName] leads both ways but is not shared" }
    }
    if {!$leads_to_write} { move $iterm [dict get $copy_nets [$net getName]] }
  }
}

# the response bit's input of the entry gate goes to the nearest tie net of the value for no response
set tie [nearest_tie $entry_inst $tie_value]
move $entry $tie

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
    [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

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
  puts -nonewline $json [format {  "%s": {"new": %s, "removed": [%s], "added": [%s], "pins": [%s]}} [plain $name] \
    [expr {$new ? "true" : "false"}] \
    [join [lmap pair $removed { format {["%s", "%s"]} [plain [[lindex $pair 0] getName]] [lindex $pair 1] }] ", "] \
    [join [lmap pair $added { format {["%s", "%s"]} [plain [[lindex $pair 0] getName]] [lindex $pair 1] }] ", "] \
    [join $pins ", "]]
  if {$new} {
    lappend route [list [plain $name] $name [lmap iterm [$net getITerms] { pin_json $iterm }]]
  } elseif {[llength $added]} {
    # the branch starts at the kept pin nearest the new ones
    set new_iterms [lmap pair $added { [lindex $pair 0] findITerm [lindex $pair 1] }]
    set best ""
    foreach iterm [$net getITerms] {
      if {$iterm in $new_iterms} continue
      set score 0
      foreach other $new_iterms { incr score [distance [$iterm getInst] [$other getInst]] }
      if {$best eq "" || $score < $best_score} { set best $iterm; set best_score $score }
    }
    lappend route [list [plain $name] $name [lmap iterm [concat [list $best] $new_iterms] { pin_json $iterm }]]
  }
}
puts $json "\n}, \"route\": {"
puts $json [join [lmap item $route {
  lassign $item key name pins
  format {  "%s": {"net": "%s", "pins": [%s]}} $key $key [join $pins ", "]
}] ",\n"]
puts $json "}}"
close $json

# report: the cone, the entry, the spares and their distances, the moved pins
set report [open $folder/edit.rpt w]
puts $report "cone: [dict size $cone] gates from [llength $pins] enable pins of the open-task macros, through [llength $rank] registers, to [llength $sources] update-stage registers"
foreach inst $rank { puts $report "  register [plain [$inst getName]]" }
foreach inst $sources { puts $report "  source [plain [$inst getName]]" }
puts $report "entry: [plain [$entry_inst getName]]/[[$entry getMTerm] getName] ([[$entry_inst getMaster] getName]), response input moved from [plain [$response_net getName]] to tie net [$tie getName] ([expr {$tie_value ? "high" : "low"}], [format %.1f [expr {double([distance $entry_inst [lindex [lmap i [$tie getITerms] {$i getInst}] 0]]) / $dbu}]] um)"
puts $report "shared: [llength $shared] gates lead both to the write registers and elsewhere"
dict for {name copy} $copies {
  lassign $copy spare
  puts $report [format "  %s (%s) copied on %s (%s), %.1f um away" [plain $name] [[[$block findInst $name] getMaster] getName] \
    [$spare getName] [[$spare getMaster] getName] [expr {double([distance [$block findInst $name] $spare]) / $dbu}]]
}
set unused 0
foreach inst $shared {
  if {![llength [loads [[$inst findITerm Y] getNet]]]} { incr unused }
}
puts $report "gates left unused: $unused"
puts $report "pins moved: [llength $moves]"
foreach move $moves {
  lassign $move inst pin old new
  puts $report "  [plain [$inst getName]]/$pin: [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}] -> [plain [$new getName]]"
}
puts $report "nets whose pins changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  [plain $name]" }
close $report

# Spares that the edit connects: the copies, and each tie cell whose net now reaches a pin outside
# its cluster. The spare check counts them as used.
set used [dict size $copies]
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

write_def $folder/edit.def
