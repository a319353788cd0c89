source flow/settings/platform.tcl
source flow/settings/scan.tcl
source flow/procs.tcl
file mkdir $reports/scan

load_stage $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]
set domains [register_domains]

# each flop of a chained domain becomes its scan twin under the same name, with the same connections
# and placement group;
# flops without a twin (asynchronous clear) stay as they are and stay out of the chains
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  set name [$inst getName]
  if {![dict exists $domains $name] || ![dict exists $scan(chains) [dict get $domains $name]]} {
    dict lappend kept "[$master getName] unclocked" $name
    continue
  }
  if {![dict exists $scan(swap) [$master getName]]} {
    dict lappend kept [$master getName] $name
    continue
  }
  set twin [$db findMaster [dict get $scan(swap) [$master getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  dict lappend swapped [dict get $domains $name] $name
}

# clock gates that synthesis inferred open in shift, as the RTL's own do, so that every chain shifts;
# the tie cells that held their test enables low go with their last load
set tied {}
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq $enable} continue
  $test disconnect
  $test connect $enable
  incr opened
  if {$net ne "NULL"} {
    dict set tied [$net getName] $net
  }
}
set ties_removed 0
dict for {name net} $tied {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr ties_removed
    }
  }
  odb::dbNet_destroy $net
}

set out [open $reports/scan/swap.rpt w]
puts $out "clock_gate_test_enables $opened"
puts $out "tie_cells_removed $ties_removed"
dict for {clock names} $swapped {
  puts $out "swapped $clock [llength $names]"
}
dict for {cell names} $kept {
  puts $out "kept $cell [llength $names]"
}
close $out

write_stage 3_scan
