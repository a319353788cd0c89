source scripts/checks_common.tcl
source flow/settings/spares.tcl

set def [env_or CHECK_DEF ""]
puts "spare_cells of $def"
if {$def eq ""} {
  check 0 "layout: CHECK_DEF not set"
  finish spare_cells
}
if {![file readable $def]} {
  check 0 "layout: $def cannot be read"
  finish spare_cells
}
read_lefs
if {[catch {read_def $def} message]} {
  check 0 "layout: $def not read: $message"
  finish spare_cells
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  check 0 "layout: $def holds no design"
  finish spare_cells
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.1f [expr {$value / $::dbu}] }
proc listed {items {total ""}} {
  set count [expr {[llength $items] ? [llength $items] : "none"}]
  if {$total ne ""} { append count " of $total" }
  expr {[llength $items] ? "$count ([join [lrange $items 0 4] {; }])" : $count}
}

# each role of a cluster and its master
set roles [list tie_low $spare(tie_low) tie_high $spare(tie_high)]
set index 0
foreach master $spare(gates) {
  lappend roles g$index $master
  incr index
}
lappend roles flop $spare(flop) flop_set_clear $spare(flop_set_clear)
set flop_roles {flop flop_set_clear}
set full_roles [dict keys $roles]
set strip_roles [list tie_low]
for {set index 0} {$index < $spare(strip_gates)} {incr index} {
  lappend strip_roles g$index
}
set core_clock clk_core
set clocks [list $core_clock $spare(register_clock)]

# lane regions with their boxes and clocks
set lanes {}
foreach name [lsort [array names region]] {
  set clock [lindex $region($name) 1]
  lappend clocks $clock
  set found [$block findRegion $name]
  if {$found eq "NULL" || ![llength [$found getBoundaries]]} {
    check 0 "$name: no such region in the layout"
    continue
  }
  set box [lindex [$found getBoundaries] 0]
  dict set lanes $name [list $clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc lane_of {x y} {
  dict for {name lane} $::lanes {
    lassign $lane clock left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $name }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# spares by cluster, function cells and macros
set clusters {}
set strays {}
set function_cells {}
set macro_boxes {}
set halo [expr {round($macro(halo) * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number role] && [dict exists $roles $role]} {
      dict set clusters $number $role $inst
    } else {
      lappend strays $name
    }
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
    lappend function_cells $inst
  }
}

# each macro's reach sideways as in the flow: across a channel narrower than strip_bridge to the next
# macro beside it, or to the core's edge
set core [$block getCoreArea]
set bridge [expr {$spare(strip_bridge) * $dbu}]
set reaches {}
foreach box $macro_boxes {
  lassign $box left bottom right top
  set west [expr {$left - [$core xMin]}]
  set east [expr {[$core xMax] - $right}]
  foreach other $macro_boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$other_bottom >= $top || $other_top <= $bottom} continue
    if {$other_right <= $left} { set west [expr {min($west, $left - $other_right)}] }
    if {$other_left >= $right} { set east [expr {min($east, $other_left - $right)}] }
  }
  lappend reaches [list [expr {$west < $bridge ? $left - $west : $left}] $bottom \
    [expr {$east < $bridge ? $right + $east : $right}] $top]
}

# the free height at x between the macros' reaches or core edges below and above y
proc free_height {x y} {
  global reaches core
  set below [$core yMin]
  set above [$core yMax]
  foreach box $reaches {
    lassign $box left bottom right top
    if {$x < $left || $x > $right} continue
    if {$top <= $y && $top > $below} { set below $top }
    if {$bottom >= $y && $bottom < $above} { set above $bottom }
  }
  expr {$above - $below}
}
set strip_height [expr {$spare(strip_height) * $dbu}]

# function cells as {name x y region_clock strip}
set cells {}
set strip_cells 0
foreach inst $function_cells {
  lassign [centre $inst] x y
  set lane [lane_of $x $y]
  set clock [expr {$lane eq "" ? $core_clock : [lindex [dict get $lanes $lane] 0]}]
  set strip [expr {[free_height $x $y] < $strip_height}]
  incr strip_cells $strip
  lappend cells [list [$inst getName] $x $y $clock $strip]
}
puts "[llength [$block getInsts]] components, [llength $macro_boxes] macros, [llength $cells] function cells,\
  [expr {[llength $cells] - $strip_cells}] in the logic rows and $strip_cells in the strips"

# The port behind a clock pin through buffers and inverters only, as {port reached}. The port is
# empty where the walk stops at anything else.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set seen {}
  while 1 {
    if {$net eq "NULL"} { return [list "" "no net"] }
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} { return [list "" "a loop at net $net_name"] }
    dict set seen $net_name 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] "port [$bterm getName]"] }
    }
    set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
    if {[llength $drivers] != 1} { return [list "" "net $net_name with [llength $drivers] drivers"] }
    set cell [[lindex $drivers 0] getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return [list "" "$master [$cell getName]"]
    }
    set inputs [lmap pin [$cell getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} { return [list "" "$master [$cell getName] with [llength $inputs] inputs"] }
    set net [[lindex $inputs 0] getNet]
  }
}

# Each cluster's kind, centre and clock. A cluster with no role beyond a strip cluster's is taken for
# one, and its clock is the region's at its centre. A full cluster's clock is its flops' where both
# agree.
set cluster_kind {}
set cluster_clock {}
set cluster_centre {}
set flop_source {}
foreach number [dict keys $clusters] {
  set kind strip
  foreach role [dict keys [dict get $clusters $number]] {
    if {$role ni $strip_roles} { set kind full }
  }
  dict set cluster_kind $number $kind
  set xs {}
  set ys {}
  foreach inst [dict values [dict get $clusters $number]] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set cluster_centre $number [list \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  if {$kind eq "strip"} {
    set lane [lane_of {*}[dict get $cluster_centre $number]]
    dict set cluster_clock $number [expr {$lane eq "" ? $core_clock : [lindex [dict get $lanes $lane] 0]}]
    continue
  }
  set found {}
  foreach role $flop_roles {
    if {![dict exists $clusters $number $role]} continue
    set inst [dict get $clusters $number $role]
    set pin [$inst findITerm CLK]
    set source [expr {$pin eq "NULL" ? [list "" "no CLK pin"] : [clock_source $pin]}]
    dict set flop_source $number $role $source
    lappend found [lindex $source 0]
  }
  set found [lsort -unique $found]
  dict set cluster_clock $number [expr {[llength $found] == 1 && [lindex $found 0] ne "" ? [lindex $found 0] : "untraced"}]
}

# clusters: complete and fixed, a full one outside the strips and a strip one inside. A DEF's FIXED
# reads back as FIRM.
puts ""
puts "clusters"
set complete {full 0 strip 0}
set in_place {full 0 strip 0}
set misplaced {full {} strip {}}
foreach number [lsort -integer [dict keys $clusters]] {
  set kind [dict get $cluster_kind $number]
  set problems {}
  foreach role [expr {$kind eq "full" ? $full_roles : $strip_roles}] {
    if {![dict exists $clusters $number $role]} {
      lappend problems "no $role"
      continue
    }
    set inst [dict get $clusters $number $role]
    set found [[$inst getMaster] getName]
    set master [dict get $roles $role]
    if {$found ne $master} { lappend problems "$role is $found, not $master" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$role [string tolower [$inst getPlacementStatus]]" }
  }
  lassign [dict get $cluster_centre $number] x y
  set placed [expr {([free_height $x $y] < $strip_height) == ($kind eq "strip")}]
  if {!$placed} { dict lappend misplaced $kind "spare_$number at [um $x] [um $y]" }
  if {[llength $problems]} {
    check 0 "$kind cluster spare_$number incomplete: [join $problems {, }]"
    continue
  }
  dict incr complete $kind
  if {$placed} { dict incr in_place $kind }
}
set found [dict size $clusters]
set full_count [dict get $in_place full]
set strip_count [dict get $in_place strip]
check [expr {$found > 0 && [dict get $complete full] + [dict get $complete strip] == $found}] \
  "clusters: $found found, complete and fixed [dict get $complete full] full of [llength $full_roles] cells and [dict get $complete strip] strip of [llength $strip_roles] cells"
check [expr {![llength [dict get $misplaced full]]}] "full clusters in the strips: [listed [dict get $misplaced full]]"
check [expr {![llength [dict get $misplaced strip]]}] "strip clusters outside the strips: [listed [dict get $misplaced strip]]"
check [expr {$full_count >= $spare(min_clusters)}] "full clusters: $full_count complete outside the strips, at least $spare(min_clusters)"
check [expr {$strip_count >= $spare(min_strip_clusters)}] "strip clusters: $strip_count complete in the strips, at least $spare(min_strip_clusters)"
check [expr {![llength $strays]}] "spare cells without a cluster and role: [expr {[llength $strays] ? [join [lrange $strays 0 4] {, }] : "none"}]"

# full clusters by clock, in the lane regions and at the register port, and strip clusters by region
set per_clock {}
set strip_per_clock {}
set lane_count {}
dict for {number clock} $cluster_clock {
  if {[dict get $cluster_kind $number] eq "strip"} {
    dict incr strip_per_clock $clock
    continue
  }
  dict incr per_clock $clock
  lassign [dict get $cluster_centre $number] x y
  set lane [lane_of $x $y]
  if {$lane ne ""} { dict lappend lane_count $lane $clock }
}
puts "full clusters by clock: [join [lmap clock [lsort -unique [concat $clocks [dict keys $per_clock]]] {
  format "%s %d" $clock [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
}] {, }]"
puts "strip clusters by region clock: [expr {[dict size $strip_per_clock] ? [join [lmap clock [lsort [dict keys $strip_per_clock]] {
  format "%s %d" $clock [dict get $strip_per_clock $clock]
}] {, }] : "none"}]"
dict for {name lane} $lanes {
  set clock [lindex $lane 0]
  set inside [expr {[dict exists $lane_count $name] ? [dict get $lane_count $name] : {}}]
  set own [llength [lsearch -all -exact $inside $clock]]
  set other [expr {[llength $inside] - $own}]
  check [expr {$own == $spare(lane_clusters) && $other == 0}] \
    "$name: $own clusters inside on $clock and $other on other clocks, $spare(lane_clusters) wanted"
}
set register [lsort -integer [lmap {number clock} $cluster_clock {
  if {$clock ne $spare(register_clock) || [dict get $cluster_kind $number] ne "full"} continue
  set number
}]]
set port [$block findBTerm $spare(register_clock)]
set places {}
if {$port ne "NULL" && [llength [$port getBPins]]} {
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach number $register {
    lassign [dict get $cluster_centre $number] x y
    lappend places "spare_$number [um [expr {hypot($x - [$box xCenter], $y - [$box yCenter])}]] um"
  }
}
check [expr {[llength $register] == $spare(register_clusters)}] \
  "$spare(register_clock) clusters: [llength $register], $spare(register_clusters) wanted[expr {[llength $places] ? " ([join $places {, }] from the port)" : ""}]"

# A spare is used when its output drives a load: an input pin of another cell or an output port. A
# tie cell is used when its net has a pin outside its own cluster. The rules on ties, open outputs,
# scan nets and clocks apply to the unused spares, so a spare whose input has left its tie net while
# its output is still open is a fault. The counts and distances below are those of the unused spares.
set net_scan {}
proc scan_net {net} {
  set name [$net getName]
  if {![dict exists $::net_scan $name]} {
    set scan 0
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} { set scan 1 }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE}} { set scan 1 }
    }
    dict set ::net_scan $name $scan
  }
  dict get $::net_scan $name
}

set used {}
set spare_count 0
dict for {number cluster} $clusters {
  dict for {role inst} $cluster {
    incr spare_count
    set tie [expr {$role in {tie_low tie_high}}]
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {[$other getName] eq [$inst getName]} continue
        if {$tie ? [string match spare_${number}_* [$other getName]] : [$pin isOutputSignal]} continue
        lappend loads "[$other getName] [[$pin getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        if {$tie || [$bterm getIoType] ne "INPUT"} { lappend loads "port [$bterm getName]" }
      }
    }
    if {[llength $loads]} { dict set used [$inst getName] $loads }
  }
}

# Spares of each kind, and flops of each kind on each clock, as flat lists {x y name ...}. The
# gates count in any cluster of either kind, the flops by the clock that their own pin reaches. The
# counts go by the cluster's kind and clock, the flops' by their own.
set points {}
set spares_on {}
dict for {number cluster} $clusters {
  set clock [dict get $cluster_clock $number]
  set kind [dict get $cluster_kind $number]
  dict for {role inst} $cluster {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $roles $role] || [dict exists $used [$inst getName]]} continue
    if {$role in $flop_roles} {
      set own [lindex [dict get $flop_source $number $role] 0]
      dict incr spares_on $kind,$role,[expr {$own eq "" ? "untraced" : $own}]
      set key $role,$own
    } else {
      dict incr spares_on $kind,$role,$clock
      set key $role
    }
    if {$role in {tie_low tie_high}} continue
    lassign [centre $inst] x y
    dict lappend points $key $x $y [$inst getName]
  }
}

# Spares that can be nearest to any point of a bucket: those within the nearest one's distance from
# the bucket's centre plus the bucket's diagonal. Each cell then looks at its bucket's few only.
set bucket [expr {8.0 * $dbu}]
set die [$block getDieArea]
set columns [expr {max(1, int(ceil([$die dx] / $bucket)))}]
set rows [expr {max(1, int(ceil([$die dy] / $bucket)))}]
set diagonal [expr {$bucket * sqrt(2.0)}]
proc bucket_table {key spares} {
  global near columns rows bucket diagonal die
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$die xMin] + ($column + 0.5) * $bucket}]
    for {set row 0} {$row < $rows} {incr row} {
      set centre_y [expr {[$die yMin] + ($row + 0.5) * $bucket}]
      set distances {}
      set closest inf
      foreach {x y name} $spares {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        lappend distances $distance
        if {$distance < $closest} { set closest $distance }
      }
      set candidates {}
      foreach {x y name} $spares distance $distances {
        if {$distance <= $closest + $diagonal} { lappend candidates $x $y $name }
      }
      set near($key,$column,$row) $candidates
    }
  }
}
set gate_roles [lmap {role master} $roles { if {[string match g* $role]} { set role } else continue }]
set distance_keys $gate_roles
foreach role $flop_roles {
  foreach clock $clocks {
    lappend distance_keys $role,$clock
  }
}
foreach key $distance_keys {
  bucket_table $key [expr {[dict exists $points $key] ? [dict get $points $key] : {}}]
}

# each kind's limit in the logic rows and in the strips, where the strip clusters' gates are nearer
set reach {}
foreach role [concat $gate_roles $flop_roles] {
  dict set reach $role,0 [expr {($role in $flop_roles ? $spare(flop_reach) : $spare(gate_reach)) * $dbu}]
  dict set reach $role,1 [expr {($role in $strip_roles ? $spare(strip_reach) : $spare(strip_far_reach)) * $dbu}]
}

# worst nearest distance by {role clock strip}: {distance cell x y spare}, and the cells beyond the limit
set worst {}
set beyond {}
set die_left [$die xMin]
set die_bottom [$die yMin]
foreach cell $cells {
  lassign $cell name x y clock strip
  set column [expr {min($columns - 1, max(0, int(($x - $die_left) / $bucket)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $die_bottom) / $bucket)))}]
  foreach role [concat $gate_roles $flop_roles] key [concat $gate_roles [lmap role $flop_roles { string cat $role , $clock }]] {
    set best inf
    set nearest ""
    foreach {spare_x spare_y spare_name} $near($key,$column,$row) {
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $spare_name
      }
    }
    set slot [list $role $clock $strip]
    if {![dict exists $worst $slot] || $best > [lindex [dict get $worst $slot] 0]} {
      dict set worst $slot [list $best $name $x $y $nearest]
    }
    if {$best > [dict get $reach $role,$strip]} { dict incr beyond $slot }
  }
}

# the worst of several slots with the cells beyond the limit, and its text
proc worst_of {slots} {
  set result ""
  set count 0
  foreach slot $slots {
    if {[dict exists $::beyond $slot]} { incr count [dict get $::beyond $slot] }
    if {![dict exists $::worst $slot]} continue
    set entry [dict get $::worst $slot]
    if {$result eq "" || [lindex $entry 0] > [lindex $result 0]} { set result $entry }
  }
  expr {$result eq "" ? "" : [concat $result $count]}
}
proc distance_text {entry limit} {
  lassign $entry distance name x y nearest count
  if {$distance eq "inf"} { return "no spare of the kind for $name at [um $x] [um $y]" }
  format "%s um from %s at %s %s to %s, limit %s, %s beyond it" [um $distance] $name [um $x] [um $y] $nearest $limit \
    [expr {$count == 1 ? "1 cell" : "$count cells"}]
}

# distances: each gate kind, and each flop kind on each region clock, from the logic rows and the strips
puts ""
puts "distances"
set region_clocks [lsort -unique [concat $core_clock [lmap lane [dict values $lanes] { lindex $lane 0 }]]]
foreach strip {0 1} {
  set where [expr {$strip ? "in the strips" : "in the logic rows"}]
  foreach role $gate_roles {
    set entry [worst_of [lmap clock $region_clocks { list $role $clock $strip }]]
    if {$entry eq ""} continue
    set limit [dict get $reach $role,$strip]
    check [expr {[lindex $entry 0] <= $limit}] "[dict get $roles $role] ($role) $where: [distance_text $entry [um $limit]]"
  }
  foreach role $flop_roles {
    foreach clock $region_clocks {
      set entry [worst_of [list [list $role $clock $strip]]]
      if {$entry eq ""} continue
      set limit [dict get $reach $role,$strip]
      check [expr {[lindex $entry 0] <= $limit}] "[dict get $roles $role] ($role) on $clock $where: [distance_text $entry [um $limit]]"
    }
  }
}
if {!$strip_cells} { puts "no function cell in the strips" }

# used spares, each with the nets that it drives, their loads and its inputs
puts ""
puts "used spares"
proc tie_net {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }]
  foreach driver $drivers {
    if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} { return 0 }
  }
  expr {[llength $drivers] > 0}
}

set allowed [env_or CHECK_SPARES_USED 0]
if {![string is digit -strict $allowed]} {
  check 0 "CHECK_SPARES_USED: $allowed is not a count"
  set allowed 0
}
set used_names {}
set used_lines {}
set unconnected {}
set tied_only {}
set scan_flops {}
foreach number [lsort -integer [dict keys $clusters]] {
  dict for {role inst} [dict get $clusters $number] {
    set name [$inst getName]
    if {![dict exists $used $name]} continue
    lappend used_names $name
    set parts {}
    set inputs 0
    set tied 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set scan [scan_net $net]
        if {$scan && $role in $flop_roles} { lappend scan_flops "$name $pin on [$net getName]" }
        lappend parts "$pin drives [$net getName][expr {$scan ? ", a scan net," : ""}] to [join [dict get $used $name] {, }]"
      } elseif {$net eq "NULL"} {
        lappend unconnected "$name $pin"
        lappend parts "$pin unconnected"
      } elseif {$pin eq "CLK" && $role in $flop_roles} {
        lappend parts "CLK from [lindex [clock_source $iterm] 1]"
      } else {
        incr inputs
        incr tied [tie_net $net]
        lappend parts "$pin on [$net getName]"
      }
    }
    if {$inputs && $tied == $inputs} { lappend tied_only $name }
    lappend used_lines "  $name [[$inst getMaster] getName]: [join $parts {; }]"
  }
}
check [expr {[llength $used_names] <= $allowed}] "used spares: [listed $used_names $spare_count], at most $allowed"
foreach line $used_lines {
  puts $line
}
check [expr {![llength $unconnected]}] "used spare inputs unconnected: [listed $unconnected]"
check [expr {![llength $tied_only]}] "used spares with every input but the clock on a tie net: [listed $tied_only]"
check [expr {![llength $scan_flops]}] "used spare flops driving a scan net: [listed $scan_flops]"

# ties and chains of the unused spares: inputs on the cluster's own tie nets, outputs open, nothing
# on a scan net
puts ""
puts "ties and chains"
set inputs 0
set outputs 0
set wrong_inputs {}
set driven_outputs {}
set on_scan {}
set scan_masters {}
dict for {number cluster} $clusters {
  dict for {role inst} $cluster {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { lappend scan_masters "[$inst getName] $master" }
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set where "[$inst getName] $pin"
      if {$net ne "NULL" && [scan_net $net]} { lappend on_scan "$where on [$net getName]" }
      if {[$iterm isOutputSignal]} {
        if {$role in {tie_low tie_high}} continue
        incr outputs
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend driven_outputs "$where on [$net getName]"
        }
        continue
      }
      if {$pin eq "CLK" && $role in $flop_roles} continue
      incr inputs
      set tie [expr {$pin in $spare(inactive_high) ? "tie_high" : "tie_low"}]
      if {$net eq "NULL"} {
        lappend wrong_inputs "$where unconnected"
        continue
      }
      set drivers [lmap load [$net getITerms] { if {[$load isOutputSignal]} { $load getInst } else continue }]
      set driver_names [lmap driver $drivers { $driver getName }]
      set own_net spare_${number}_[expr {$tie eq "tie_high" ? "high" : "low"}]
      if {$driver_names ne [list spare_${number}_$tie] || [llength [$net getBTerms]] || [$net getName] ne $own_net} {
        set from [expr {[llength $driver_names] ? "driven by [join $driver_names {, }]" : "without a driver"}]
        lappend wrong_inputs "$where on [$net getName] $from, not $own_net from spare_${number}_$tie"
      }
    }
  }
}
check [expr {$inputs > 0 && ![llength $wrong_inputs]}] "unused spare inputs off their cluster's tie net: [listed $wrong_inputs $inputs]"
check [expr {$outputs > 0 && ![llength $driven_outputs]}] "unused spare outputs not open: [listed $driven_outputs $outputs]"
check [expr {![llength $on_scan]}] "unused spare pins on nets with an SI or SE pin or a scan port: [listed $on_scan]"
check [expr {![llength $scan_masters]}] "spare scan flops: [listed $scan_masters]"

# clocks: each unused flop reaches its cluster's expected clock port
puts ""
puts "clocks"
set traced 0
set flops 0
dict for {number sources} $flop_source {
  lassign [dict get $cluster_centre $number] x y
  set lane [lane_of $x $y]
  if {$lane ne ""} {
    set expected [lindex [dict get $lanes $lane] 0]
  } elseif {[dict get $cluster_clock $number] eq $spare(register_clock)} {
    set expected $spare(register_clock)
  } else {
    set expected $core_clock
  }
  dict for {role source} $sources {
    if {[dict exists $used spare_${number}_$role]} continue
    incr flops
    lassign $source port reached
    if {$port eq $expected} {
      incr traced
    } else {
      check 0 "spare_${number}_$role CLK: reaches $reached, expected $expected"
    }
  }
}
check [expr {$flops > 0 && $traced == $flops}] "unused spare flop clocks: $traced of $flops reach their expected port through buffers and inverters only"

# one line per kind and clock: unused spares in full and strip clusters, and the worst distance from the
# cells of that region clock
puts ""
puts [format "%-26s %-15s %-10s %6s %6s %10s %10s" master role clock full strip logic_um strip_um]
set table_clocks [lsort -unique [concat $clocks [lmap key [dict keys $spares_on] { lindex [split $key ,] 2 }]]]
foreach {role master} $roles {
  foreach clock $table_clocks {
    set counts [lmap kind {full strip} {
      expr {[dict exists $spares_on $kind,$role,$clock] ? [dict get $spares_on $kind,$role,$clock] : 0}
    }]
    set figures {}
    foreach strip {0 1} {
      set entry [worst_of [list [list $role $clock $strip]]]
      lappend figures [expr {$entry eq "" ? "-" : [lindex $entry 0] eq "inf" ? "none" : [um [lindex $entry 0]]}]
    }
    if {$counts eq {0 0} && $figures eq {- -}} continue
    puts [format "%-26s %-15s %-10s %6d %6d %10s %10s" $master $role $clock {*}$counts {*}$figures]
  }
}
puts ""

finish spare_cells
