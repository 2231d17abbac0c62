source [file join [file dirname [info script]] stage.tcl]
open_stage $results/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Macros stand on the 0.48 um site grid in x and the 3.78 um row grid in y. Their pins do not follow the
# track pitch, so no offset puts them all on tracks, and place_macro's own snapping only pushes the east
# column past the core.
proc place_at {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {ceil($y / 3.78 - 1e-6) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Every kit SRAM has its signal pins on one edge only. R0 leaves them on the south edge and MX turns them
# north; the macros are never rotated, because their Metal4 supply pins must stay upright under the
# Metal5 straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_edges {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    lappend pin_edges [expr {[$box yMin] == 0 ? "south" : "other"}]
  }
  if {[lsort -unique $pin_edges] ne "south"} {
    utl::error FLW 21 "[$inst getName]: signal pins off the south edge, the orientations below do not hold"
  }
}

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# ring banks and transmit pool
# Two rows of two in the south arm, flush with its east end. The lower row is mirrored so that its pins face
# north, and the upper row faces south into the same channel, which holds the ring and pool datapath registers.
# The pool is the western macro of the lower row, beside the packer. No vertical track crosses a macro, so the
# upper row, which stands between the channel and the logic to the north, has a wide gap between its macros
# as the channel's way north. The lower row's macros stand two halos apart.
set pool [find_macro *u_tx_pool*]
lassign [size_of $pool] ring_width ring_height
set east_x [expr {$core_x1 - $ring_width}]
set lower_west_x [expr {$east_x - 2 * $halo - $ring_width}]
set west_x [expr {$east_x - $::env(MACRO_COLUMN_GAP) - $ring_width}]
set lower_y $core_y0
set upper_y [expr {$lower_y + $ring_height + $::env(MACRO_CHANNEL)}]
place_at $pool $lower_west_x $lower_y MX
place_at [find_macro *u_ring_bank0*] $east_x $lower_y MX
place_at [find_macro *u_ring_bank1*] $west_x $upper_y R0
place_at [find_macro *u_ring_bank2*] $east_x $upper_y R0

# context strip and CID map
# Both stand above the upper row with their pins facing north, toward the parser and the lookup pipeline, and
# keep its gap open: the context strip over the western bank and the CID map over the eastern one.
set context [find_macro *u_context*]
set cid_map [find_macro *u_cid_map*]
lassign [size_of $context] context_width context_height
set table_y [expr {$upper_y + $ring_height + 2 * $halo}]
place_at $context $west_x $table_y MX
place_at $cid_map $east_x $table_y MX

# cell FIFOs
# Both stand unturned against the west edge of the west arm, beside their UTOPIA pins. The receive FIFO takes the
# northwest corner above the utopia_rx pins, with its pins facing south toward the port and the parser. The transmit
# FIFO stands a halo below the utopia_tx pins, mirrored so that its pins face north toward them. The southwest
# corner, where the AHB port's logic lies, is left open to the north.
set rx_fifo [find_macro *u_rx_fifo*]
set tx_fifo [find_macro *u_tx_fifo*]
set fifo_height [lindex [size_of $rx_fifo] 1]
set utopia_rx_top 0
set utopia_tx_bottom $core_y1
foreach bterm [$block getBTerms] {
  if {[string match utopia_rx* [$bterm getName]]} {
    set utopia_rx_top [expr {max($utopia_rx_top, [[$bterm getBBox] yMax] / double($dbu))}]
  }
  if {[string match utopia_tx* [$bterm getName]] || [string match *_utopia_tx* [$bterm getName]]} {
    set utopia_tx_bottom [expr {min($utopia_tx_bottom, [[$bterm getBBox] yMin] / double($dbu))}]
  }
}
set rx_fifo_y [expr {min($utopia_rx_top + $halo, $core_y1 - $fifo_height)}]
place_at $rx_fifo $core_x0 [expr {floor($rx_fifo_y / 3.78) * 3.78}] R0
set tx_fifo_y [expr {$utopia_tx_bottom - $halo - $fifo_height}]
place_at $tx_fifo $core_x0 [expr {floor($tx_fifo_y / 3.78) * 3.78}] MX

# channel density
# The channel holds the datapath registers at the macro pins, which the placement stage pulls in front of
# them. The placer sees no macro in its wire lengths, so it would otherwise fill the channel with logic whose
# nets then cross the upper row, where no vertical track is free. A partial blockage caps the channel's density
# during global placement.
set channel_box [list $lower_west_x [expr {$lower_y + $ring_height}] [expr {$east_x + $ring_width}] $upper_y]
create_blockage -region $channel_box -max_density $::env(MACRO_CHANNEL_DENSITY)

# The notch is where the rows stop: the top row ends at its west edge, and the highest row that runs past
# that point ends at its south edge.
set notch_x 0
set top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $top} {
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

# keep-outs
# Rows are cut a halo wide around every macro. A channel between two macros whose facing sides carry no pins
# gets a soft blockage, which keeps it for routing and buffers, unless it opens on the core's edge, where
# ports come in.
cut_rows -halo_width_x $halo -halo_width_y $halo

proc facing_pins {inst side} {
  set orientation [$inst getOrient]
  return [expr {($side eq "north" && $orientation eq "MX") || ($side eq "south" && $orientation eq "R0")}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set widest [expr {$::env(MACRO_CHANNEL_BLOCKAGE) * $dbu}]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    if {$overlap_y > 0 && $gap_x > 2 * $halo * $dbu && $gap_x <= $widest} {
      set region [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0 && $gap_y > 2 * $halo * $dbu && $gap_y <= $widest
        && ![facing_pins $first north] && ![facing_pins $second south]} {
      set region [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    lassign $region x0 y0 x1 y1
    if {$x0 <= [$core_box xMin] || $y0 <= [$core_box yMin] || $x1 >= [$core_box xMax] || $y1 >= [$core_box yMax]} {
      continue
    }
    create_blockage -soft -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    puts "soft blockage between [$first getName] and [$second getName]"
  }
}

# legality
# Every macro lies inside the L-shaped core, clears every other macro by a halo, and is R0 or MX.
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 22 "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    utl::error FLW 23 "$name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap [expr {$halo * $dbu}]
    if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
        && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
      utl::error FLW 24 "$name is within a halo of [$other getName]"
    }
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

save_stage 2_2_macros
