# pins of every signal net, so that only the nets whose pins change are routed again
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [$iterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc instance_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}

# Wires are taken up from every net whose pins changed, or whose cells moved, turned or were resized.
# The detailed router cannot read back its own wires to the off-grid pins of the macros and ports
# (DRT-1010, a non-orthogonal wire), so those nets are routed again too. The count is returned.
proc destroy_touched_wires {before places} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] ne $place} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set off_grid [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set off_grid 1
      }
    }
    if {$off_grid} {
      dict set touched [$net getName] 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# fill, detailed route and antenna repair of a database whose changed nets have lost their wires
proc route_again {name} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $::env(BACK_DIODE) -iterations 1
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 1
  }
  check_antennas -report_file $::reports/${name}_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 62 "nets are left unrouted after $name"
  }
}
