# tclsh tests/cases/spare_cells/eco_spares.tcl > tests/cases/spare_cells/eco_spares.def
source flow/settings/spares.tcl

# Two full clusters in the logic rows after a metal-only change. In spare_0 the buffer g2 sits in
# the scan hop from u_scan_a to u_scan_b, the NAND2 g4 inverts near_out with B on the cluster's
# TIEHI, the NAND2 g5 drives a load with both inputs still tied, and u_tied takes the cluster's
# TIELO. The unused buffer g3 has its input moved from the tie net to the chain net from u_scan_b to
# u_scan_c, with its output open. In spare_1 the NAND2 g4 drives a load with input A unconnected,
# and the unused NOR2 g6 shares its output net with u_stray.
set components {}
set nets {}
proc component {name master x y {status FIXED} {orientation N}} {
  lappend ::components "    - $name $master + $status ( $x $y ) $orientation ;"
}
proc connect {net instance pin} {
  if {$net ne ""} { dict lappend ::nets $net "( $instance $pin )" }
}

proc inputs {master} {
  if {[regexp {^(INV|BUF)} $master]} { return A }
  if {[regexp {^(AO22|OAI22)} $master]} { return {A1 A2 B1 B2} }
  if {[regexp {^AO32} $master]} { return {A1 A2 A3 B1 B2} }
  return {A B}
}

# a full cluster in two rows at a pitch of 1.5 um, with the pins in changes on other nets
proc cluster {number left bottom changes} {
  global spare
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
    set name spare_${number}_$role
    set x [expr {$left + ($position % $per_row) * 1500}]
    set y [expr {$bottom + ($position / $per_row) * 270}]
    component $name $master $x $y FIXED [expr {$position / $per_row ? "FS" : "N"}]
    incr position
    set pins {}
    switch -glob $role {
      tie_low { dict set pins L spare_${number}_low }
      tie_high { dict set pins H spare_${number}_high }
      g* {
        foreach pin [inputs $master] {
          dict set pins $pin spare_${number}_low
        }
      }
      default {
        dict set pins D spare_${number}_low
        dict set pins CLK core_leaf
        if {$role eq "flop_set_clear"} {
          dict set pins SETN spare_${number}_high
          dict set pins RESETN spare_${number}_high
        }
      }
    }
    foreach {pin net} [expr {[dict exists $changes $role] ? [dict get $changes $role] : {}}] {
      dict set pins $pin $net
    }
    dict for {pin net} $pins {
      connect $net $name $pin
    }
  }
}

cluster 0 6000 30000 {
  g2 {A scan_hop_a Y scan_hop_b}
  g3 {A chain_c}
  g4 {A near_out B spare_0_high Y near_fix}
  g5 {Y tied_fix}
}
cluster 1 60000 30000 {
  g4 {A "" B near_out Y far_fix}
  g6 {Y stray_out}
}

# the scan chain, the clock and the function cells around the clusters
component u_clock_buffer BUFx2_ASAP7_75t_L 16000 31350 PLACED
connect clk_core u_clock_buffer A
connect core_leaf u_clock_buffer Y
foreach {name x si qn} {u_scan_a 8000 scan_in scan_hop_a u_scan_b 12000 scan_hop_b chain_c u_scan_c 20000 chain_c scan_out} {
  component $name SDFHx1_ASAP7_75t_L $x 31620 PLACED
  connect core_leaf $name CLK
  connect scan_en $name SE
  connect $si $name SI
  connect $qn $name QN
}
component u_near INVx1_ASAP7_75t_L 10000 31080 PLACED
connect near_out u_near Y
component u_load BUFx2_ASAP7_75t_L 20000 31080 PLACED
connect near_fix u_load A
component u_tied_load BUFx2_ASAP7_75t_L 22000 31080 PLACED
connect tied_fix u_tied_load A
component u_tied BUFx2_ASAP7_75t_L 24000 31080 PLACED
connect spare_0_low u_tied A
component u_far_load BUFx2_ASAP7_75t_L 62000 31080 PLACED
connect far_fix u_far_load A
component u_stray INVx1_ASAP7_75t_L 64000 31080 PLACED
connect stray_out u_stray Y

set ports {clk_core INPUT 30000 scan_en INPUT 31000 scan_in INPUT 32000 scan_out OUTPUT 33000}
puts "# Generated from the repository root by tclsh tests/cases/spare_cells/eco_spares.tcl, a failing input of spare_cells_test."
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
puts "PINS [expr {[llength $ports] / 3}] ;"
foreach {port direction y} $ports {
  puts "    - $port + NET $port + DIRECTION $direction + USE SIGNAL"
  puts "      + PORT"
  puts "        + LAYER M4 ( -42 -12 ) ( 42 12 )"
  puts "        + FIXED ( 42 $y ) N ;"
}
puts "END PINS"
puts "NETS [dict size $nets] ;"
dict for {net pins} $nets {
  set port [expr {$net in [lmap {name direction y} $ports { set name }] ? "( PIN $net ) " : ""}]
  puts "    - $net $port[join $pins { }] ;"
}
puts "END NETS"
puts "END DESIGN"
