set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# layers of the routing blockages and signal pins
set layers {}
foreach obstruction [$block getObstructions] {
  lappend layers [[[$obstruction getBBox] getTechLayer] getName]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
}

# highlights and labels need the viewer, so the drawing runs inside it without a display
gui::show {
  foreach control {Layers/* Nets/Power Nets/Ground {Shape Types/Routing/*} {Shape Types/Special Routing/*} Instances/StdCells/* Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages} {
    gui::set_display_controls $control visible false
  }
  foreach layer [lsort -unique $layers] {
    gui::set_display_controls Layers/$layer visible true
  }

  # placement regions and their cells
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] 2
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMax]]
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 9 [$group getName]
  }

  # Spare clusters, and the spares that a metal-only change uses: a gate or flop that drives a load,
  # and a tie cell whose net reaches a pin outside its cluster.
  set used {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.*)$} [$inst getName] -> cluster role]} continue
    gui::highlight_inst [$inst getName] 4
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || [$load isOutputSignal]} continue
        if {![string match tie_* $role] || ![string match spare_${cluster}_* [[$load getInst] getName]]} {
          lappend used $inst
        }
      }
    }
  }
  foreach inst [lsort -unique $used] {
    gui::highlight_inst [$inst getName] 1
  }
  if {[llength $used]} {
    set box [[lindex $used 0] getBBox]
    add_label -position [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
      -anchor "bottom center" -color yellow -size 9 "used spares"
  }

  # mirrored macros
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "R0"} {
      gui::highlight_inst [$inst getName] 7
    }
  }

  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
