set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set placed_db $root/build/flow/results/3_place.odb
set start_db $root/build/flow/results/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set placed_db $::env(FLOORPLAN_DB)
}
if {[info exists ::env(FLOORPLAN_START_DB)]} {
  set start_db $::env(FLOORPLAN_START_DB)
}

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# flow settings
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
judge [expr {[dict get $settings CORE_UTILIZATION] == 53}] "starting utilization set to 53%"
judge [expr {[dict get $settings MACRO_HALO] >= 20}] "macro halo set to [dict get $settings MACRO_HALO] um"
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] "signal routing up to [dict get $settings MAX_ROUTING_LAYER]"
judge [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] "signal routing from [dict get $settings MIN_ROUTING_LAYER]"
set halo [dict get $settings MACRO_HALO]

# Both databases are opened side by side: the start for its utilization, the placed one for the rest.
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The L is found from the rows: the top row ends at the notch's west edge, and the highest row that runs
# past that point ends at its south edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x 0
set top -1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $top || ([$box yMin] == $top && [$box xMax] > $notch_x)} {
    set top [$box yMin]
    set notch_x [$box xMax]
  }
}
set notch_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x} {
    set notch_y [expr {max($notch_y, [$box yMax])}]
  }
}
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set die_notch_x [expr {$notch_x + $margin_x}]
set die_notch_y [expr {$notch_y + $margin_y}]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set notch_width [expr {([$die xMax] - $die_notch_x) / double($dbu)}]
set notch_height [expr {([$die yMax] - $die_notch_y) / double($dbu)}]
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_width $notch_height]
judge [expr {abs($width / $height - 1.4) < 0.01}] [format "aspect ratio %.3f" [expr {$width / $height}]]
judge [expr {abs($notch_width / $width - 0.30) < 0.01}] [format "notch width %.1f%% of the width" [expr {100 * $notch_width / $width}]]
judge [expr {abs($notch_height / $height - 0.40) < 0.01}] [format "notch height %.1f%% of the height" [expr {100 * $notch_height / $height}]]

# utilization at the start
set core_area [expr {[$core dx] * double([$core dy]) - ([$core xMax] - $notch_x) * double([$core yMax] - $notch_y)}]
set used 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge [expr {abs($utilization - 53.0) <= 1.0}] [format "starting utilization %.2f%% of the L-shaped core" $utilization]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax] && !([$box xMax] > $notch_x && [$box yMax] > $notch_y)}]
  judge $inside "$name inside the L-shaped core"
  set x0 [expr {[$box xMin] - $halo * $dbu}]
  set y0 [expr {[$box yMin] - $halo * $dbu}]
  set x1 [expr {[$box xMax] + $halo * $dbu}]
  set y1 [expr {[$box yMax] + $halo * $dbu}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "$name keeps its $halo um halo free of rows and macros"
}

set cells_in_halos 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo * $dbu && [$box xMax] > [$macro_box xMin] - $halo * $dbu
        && [$box yMin] < [$macro_box yMax] + $halo * $dbu && [$box yMax] > [$macro_box yMin] - $halo * $dbu} {
      incr cells_in_halos
    }
  }
}
judge [expr {$cells_in_halos == 0}] "$cells_in_halos cells inside macro halos"

# pins
proc bus {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return {}
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each group lies on its edge and layer in the given order: along rising x or y, or anywhere (free).
proc check_edge {label names edge layer order} {
  set ok 1
  set last ""
  set misplaced {}
  foreach name $names {
    set shape [pin_box $name]
    if {$shape eq ""} {
      lappend misplaced $name
      set ok 0
      continue
    }
    lassign $shape pin_layer x0 y0 x1 y1
    switch $edge {
      west {set on [expr {$x0 == [$::die xMin]}]; set along $y0}
      south {set on [expr {$y0 == [$::die yMin]}]; set along $x0}
      notch_south {set on [expr {$y1 == $::die_notch_y && $x0 >= $::die_notch_x}]; set along $x0}
      notch_west {set on [expr {$x1 == $::die_notch_x && $y0 >= $::die_notch_y}]; set along $y0}
    }
    if {!$on || $pin_layer ne $layer || ($order eq "rising" && $last ne "" && $along <= $last)} {
      lappend misplaced $name
      set ok 0
    }
    set last $along
  }
  judge $ok "$label on the $edge edge ([llength $names] pins[expr {$ok ? "" : ", misplaced: [lrange $misplaced 0 4]"}])"
}

set west_pins {}
set south_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(clk_|rst_|utopia_|scan_)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^ahb_} $name]} {
    lappend south_pins $name
  } elseif {![regexp {^voice_} $name]} {
    lappend other_pins $name
  }
}
check_edge "clocks, resets, UTOPIA and scan" $west_pins west Metal3 free
check_edge "AHB" $south_pins south Metal2 free
judge [expr {[llength $other_pins] == 0}] "no port outside the interface groups [lrange $other_pins 0 4]"

set ring_west [$die xMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [[$inst getBBox] yMin] == [$core yMin]} {
    set ring_west [expr {min($ring_west, [[$inst getBBox] xMin])}]
  }
}
set east_of_rings {}
foreach name $south_pins {
  if {[lindex [pin_box $name] 3] > $ring_west} {
    lappend east_of_rings $name
  }
}
judge [expr {[llength $east_of_rings] == 0}] "AHB pins west of the macros on the south edge"

set rooms 0
while {[$block findBTerm "voice_tx_room\[$rooms\]"] ne "NULL"} {
  incr rooms
}
check_edge "voice_rx in the interface block's order" \
  [concat {voice_rx_valid voice_rx_ready voice_rx_last} [bus voice_rx_data 31 0]] notch_south Metal2 rising
check_edge "voice_tx in the interface block's order" \
  [concat {voice_tx_valid voice_tx_ready voice_tx_last} [bus voice_tx_data 31 0] [bus voice_tx_room 0 [expr {$rooms - 1}]]] \
  notch_west Metal3 rising

# layers
# Signal wires stay on Metal1 to Metal5, the supply pins are TopMetal1 straps, and TopMetal2 is empty.
set top2_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top2_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
judge [expr {$top2_shapes == 0}] "$top2_shapes supply shapes on TopMetal2"
judge [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_pin_layers]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"

# scan chains
# Each chain runs from scan_in to scan_out through the scan inputs, in one clock domain, and never ends
# on a synchronizer's first stage. Buffers and the hold repair's delay cells on the way are looked through.
proc sinks_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set found [concat $found [sinks_through_buffers [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        break
      }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
  clk_fabric clk_utopia_rx clk_utopia_tx clk_netref}
set on_chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set next ""
    foreach sink [sinks_through_buffers $net] {
      if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$chain\]"} {
        set ended [lindex $flops end]
      } elseif {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
        set next [$sink getInst]
      }
    }
    if {$ended ne "" || $next eq "" || [dict exists $on_chains $next]} {
      break
    }
    lappend flops $next
    dict set on_chains $next 1
    dict set clocks [clock_port $next] 1
    set net [[$next findITerm Q] getNet]
  }
  set last [expr {$ended eq "" ? "" : [$ended getName]}]
  judge [expr {$ended ne "" && [dict keys $clocks] eq [lindex $chain_clocks $chain]}] \
    "scan chain $chain: [llength $flops] flops on [dict keys $clocks], ends at scan_out\[$chain\]"
  judge [expr {![string match *first_stage* $last]}] "scan chain $chain does not end on a synchronizer's first stage"
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chains $inst]} {
    incr loose
  }
}
judge [expr {$loose == 0}] "$loose scan flops outside the chains"

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}]
exit [expr {$failures == 0 ? 0 : 1}]
