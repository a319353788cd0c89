# tclsh tests/cases/spare_cells/spare_faults.tcl > tests/cases/spare_cells/spare_faults.def
source flow/settings/spares.tcl

# Two clusters: spare_0 among the logic rows, with a function net on one input, its plain flop in a
# scan chain and its other flop behind a clock gate; spare_1 in lane_h0, short of most gates, with a
# scan flop, a flop not fixed and both flops on clk_core. One function cell lies far from the
# gates in the logic rows.
#
# The strip runs over both macros, the narrow channel between them and the one east of them to the
# core's edge, but not over the wide channel west of them. Over the west macro it holds a strip
# cluster (spare_2) and a full cluster with its flops behind the clock gate (spare_4). A strip
# cluster without g6 and g7 (spare_3) lies in the channel between the macros. Of the function cells
# above the macros, u_strip has every kind near, u_strip_far at the core's east edge is far from g6,
# g7 and the flops on clk_core, and u_wide over the west channel is in the logic rows, far from the
# flops.
set components {}
set nets {}
proc component {name master x y {status FIXED} {orientation N}} {
  lappend ::components "    - $name $master + $status ( $x $y ) $orientation ;"
}
proc connect {net instance pin} {
  dict lappend ::nets $net "( $instance $pin )"
}

proc inputs {master} {
  if {[regexp {^(INV|BUF)} $master]} { return A }
  if {[regexp {^(AO22|OAI22)} $master]} { return {A1 A2 B1 B2} }
  if {[regexp {^AO32} $master]} { return {A1 A2 A3 B1 B2} }
  return {A B}
}

# spare_0: two rows at a pitch of 1.5 um
set cells [list tie_low $spare(tie_low) tie_high $spare(tie_high)]
set index 0
foreach master $spare(gates) {
  lappend cells g$index $master
  incr index
}
lappend cells flop $spare(flop) flop_set_clear $spare(flop_set_clear)
set per_row [expr {([dict size $cells] + 1) / 2}]
set position 0
foreach {role master} $cells {
  set x [expr {6000 + ($position % $per_row) * 1500}]
  set y [expr {30000 + ($position / $per_row) * 270}]
  component spare_0_$role $master $x $y FIXED [expr {$position / $per_row ? "FS" : "N"}]
  incr position
  if {[string match g* $role]} {
    foreach pin [inputs $master] {
      connect [expr {$role eq "g5" && $pin eq "B" ? "near_out" : "spare_0_low"}] spare_0_$role $pin
    }
  }
}
connect spare_0_low spare_0_tie_low L
connect spare_0_high spare_0_tie_high H
connect spare_0_low spare_0_flop D
connect core_leaf spare_0_flop CLK
connect scan_link spare_0_flop QN
connect spare_0_low spare_0_flop_set_clear D
connect spare_0_high spare_0_flop_set_clear SETN
connect spare_0_high spare_0_flop_set_clear RESETN
connect gated_clock spare_0_flop_set_clear CLK

# spare_1 in lane_h0
component spare_1_tie_low $spare(tie_low) 12000 4000
component spare_1_tie_high $spare(tie_high) 12216 4000
component spare_1_g0 [lindex $spare(gates) 0] 12432 4000
component spare_1_flop SDFHx1_ASAP7_75t_L 12000 4270 FIXED FS
component spare_1_flop_set_clear $spare(flop_set_clear) 13500 4270 PLACED FS
connect spare_1_low spare_1_tie_low L
connect spare_1_high spare_1_tie_high H
connect spare_1_low spare_1_g0 A
connect spare_1_low spare_1_flop D
connect clk_core spare_1_flop CLK
connect spare_1_low spare_1_flop_set_clear D
connect spare_1_high spare_1_flop_set_clear SETN
connect spare_1_high spare_1_flop_set_clear RESETN
connect clk_core spare_1_flop_set_clear CLK

# spare_2 to spare_4 in the strip: cells at a pitch in two rows, inputs on the cluster's tie nets
proc cluster {number left bottom pitch per_row roles clock} {
  global spare
  set masters [list tie_low $spare(tie_low) tie_high $spare(tie_high)]
  set index 0
  foreach master $spare(gates) {
    lappend masters g$index $master
    incr index
  }
  lappend masters flop $spare(flop) flop_set_clear $spare(flop_set_clear)
  set position 0
  foreach role $roles {
    set master [dict get $masters $role]
    set x [expr {round($left + ($position % $per_row) * $pitch)}]
    set y [expr {$bottom + ($position / $per_row) * 270}]
    component spare_${number}_$role $master $x $y FIXED [expr {$position / $per_row ? "FS" : "N"}]
    incr position
    switch -glob $role {
      tie_low { connect spare_${number}_low spare_${number}_$role L }
      tie_high { connect spare_${number}_high spare_${number}_$role H }
      g* {
        foreach pin [inputs $master] {
          connect spare_${number}_low spare_${number}_$role $pin
        }
      }
      default {
        connect spare_${number}_low spare_${number}_$role D
        connect $clock spare_${number}_$role CLK
        if {$role eq "flop_set_clear"} {
          connect spare_${number}_high spare_${number}_$role SETN
          connect spare_${number}_high spare_${number}_$role RESETN
        }
      }
    }
  }
}
set strip_roles [list tie_low]
for {set index 0} {$index < $spare(strip_gates)} {incr index} {
  lappend strip_roles g$index
}
cluster 2 60000 57240 800 5 $strip_roles ""
cluster 3 75000 58050 800 4 [lrange $strip_roles 0 end-2] ""
cluster 4 59500 58050 1000 $per_row [dict keys $cells] gated_clock

# function cells and the macros
component u_near INVx1_ASAP7_75t_L 10000 31080 PLACED
connect near_out u_near Y
component u_clock_buffer BUFx2_ASAP7_75t_L 16000 31350 PLACED
connect clk_core u_clock_buffer A
connect core_leaf u_clock_buffer Y
component u_gate ICGx1_ASAP7_75t_L 22000 31350 PLACED
connect clk_core u_gate CLK
connect scan_en u_gate SE
connect gated_clock u_gate GCLK
component u_scan_flop SDFHx1_ASAP7_75t_L 20000 31620 PLACED
connect clk_core u_scan_flop CLK
connect scan_en u_scan_flop SE
connect scan_link u_scan_flop SI
component u_far BUFx2_ASAP7_75t_L 44000 30000 PLACED
component u_strip BUFx2_ASAP7_75t_L 66000 57240 PLACED
component u_strip_far BUFx2_ASAP7_75t_L 97300 58050 PLACED
component u_wide BUFx2_ASAP7_75t_L 52000 58050 PLACED
component u_sram fakeram7_256x32 60000 14000
component u_sram_east fakeram7_256x32 84000 14000

puts "# Generated from the repository root by tclsh tests/cases/spare_cells/spare_faults.tcl, the failing input of spare_cells_test."
puts "VERSION 5.8 ;"
puts "DIVIDERCHAR \"/\" ;"
puts "BUSBITCHARS \"\[\]\" ;"
puts "DESIGN ufs_tracer ;"
puts "UNITS DISTANCE MICRONS 1000 ;"
puts "DIEAREA ( 0 0 ) ( 100000 60000 ) ;"
puts "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;"
puts "ROW ROW_1 asap7sc7p5t 1080 58590 FS DO 1800 BY 1 STEP 54 0 ;"
puts "REGIONS 4 ;"
puts "    - lane_h0 ( 10000 1080 ) ( 30000 9720 ) ;"
puts "    - lane_h1 ( 35000 1080 ) ( 55000 9720 ) ;"
puts "    - lane_d0 ( 60000 1080 ) ( 75000 9720 ) ;"
puts "    - lane_d1 ( 80000 1080 ) ( 95000 9720 ) ;"
puts "END REGIONS"
puts "COMPONENTS [llength $components] ;"
puts [join $components \n]
puts "END COMPONENTS"
puts "PINS 2 ;"
foreach {port y} {clk_core 30000 scan_en 31000} {
  puts "    - $port + NET $port + DIRECTION INPUT + USE SIGNAL"
  puts "      + PORT"
  puts "        + LAYER M4 ( -42 -12 ) ( 42 12 )"
  puts "        + FIXED ( 42 $y ) N ;"
}
puts "END PINS"
puts "NETS [dict size $nets] ;"
dict for {net pins} $nets {
  set port [expr {$net in {clk_core scan_en} ? "( PIN $net ) " : ""}]
  puts "    - $net $port[join $pins { }] ;"
}
puts "END NETS"
puts "END DESIGN"
