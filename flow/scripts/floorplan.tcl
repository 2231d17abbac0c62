source [file join [file dirname [info script]] stage.tcl]
open_stage $results/1_2_yosys.v
check_constraints

# netlist clean-up
# ABC's buffers are removed here, and the placer's repair buffers the nets again from their real lengths.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
repair_tie_fanout -separation 10 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins sg13g2_tiehi/L_HI]

# scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace stops on IHP once the grid exists.
# The chains are stitched after global placement.
scan_replace

# outline
# The die is a 1.4:1 rectangle with its northeast corner cut out for the DSP cluster's interface block.
# Its size puts the cells and macros at the starting utilization over the L-shaped core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set aspect $::env(CORE_ASPECT_RATIO)
set notch_x_fraction [expr {1.0 - $::env(NOTCH_WIDTH_FRACTION)}]
set notch_y_fraction [expr {1.0 - $::env(NOTCH_HEIGHT_FRACTION)}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set target_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# The L core area is a quadratic in the die width: area = a w^2 + b w + c.
set a [expr {($notch_y_fraction + $notch_x_fraction * (1.0 - $notch_y_fraction)) / $aspect}]
set b [expr {-2.0 * ($margin_y + $margin_x / $aspect)}]
set c [expr {4.0 * $margin_x * $margin_y - $target_area}]
set exact_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set width [expr {round($exact_width / $site_width) * $site_width}]
set height [expr {round($width / $aspect / $row_height) * $row_height}]
set notch_x [expr {round($notch_x_fraction * $width / $site_width) * $site_width}]
set notch_y [expr {round($notch_y_fraction * $height / $row_height) * $row_height}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin_x $margin_y \
  [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
  $margin_x [expr {$height - $margin_y}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2, width %.2f um at the target" \
  $cell_area $macro_area $target_area $exact_width]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" $width $height \
  [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

# routing tracks
# The vertical layers follow the 0.48 um site and the horizontal ones the 0.42 um grid of the 3.78 um rows,
# which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pins
# The west edge (Metal3) takes clocks, resets, UTOPIA and scan, the south edge (Metal2) takes AHB west of the
# macro columns, and the notch edges take the voice streams in the interface block's own pin order.
proc bus {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins are spread evenly between from and to along one edge, at the center of a routing track.
proc place_edge_pins {edge from to names} {
  upvar #0 width width height height notch_x notch_x notch_y notch_y
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west {
        set location [list 0.4 [expr {round($along / 0.42) * 0.42}]]
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location $location -pin_size {0.8 0.2}
      }
      south {
        set location [list [expr {round($along / 0.48) * 0.48}] 0.4]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location $location -pin_size {0.2 0.8}
      }
      notch_south {
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$notch_y - 0.4}]]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location $location -pin_size {0.2 0.8}
      }
      notch_west {
        set location [list [expr {$notch_x - 0.4}] [expr {round($along / 0.42) * 0.42}]]
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location $location -pin_size {0.8 0.2}
      }
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_tx_pool* [$inst getName]]} {
    set pool_master [$inst getMaster]
  }
  if {[string match *u_rx_fifo* [$inst getName]]} {
    set fifo_master [$inst getMaster]
  }
}
set ring_width [expr {[$pool_master getWidth] / double($dbu)}]
set ring_height [expr {[$pool_master getHeight] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set pin_pitch 4.2

# west edge, south to north
# The fabric clock and reset stand at the south end, beside the AHB port's logic in the southwest corner, and scan
# follows. The core clock enters at the middle of the edge. Both FIFOs stand in the west arm, so that the
# southwest corner stays open to the north: the utopia_rx pins stand just below the receive FIFO in the northwest
# corner, and the utopia_tx pins just below them, above the transmit FIFO.
set fabric_pins {rst_fabric_n clk_fabric}
set fabric_from [expr {$margin_y + $::env(FABRIC_BAND_HEIGHT) / 2.0}]
place_edge_pins west $fabric_from [expr {$fabric_from + $pin_pitch}] $fabric_pins

set scan_pins {scan_mode scan_en}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_from [expr {$fabric_from + 6 * $pin_pitch}]
set scan_to [expr {$scan_from + ([llength $scan_pins] - 1) * $pin_pitch}]
place_edge_pins west $scan_from $scan_to $scan_pins

set core_pins {rst_netref_n clk_netref rst_core_n clk_core}
set middle [expr {$height / 2.0}]
place_edge_pins west [expr {$middle - 3 * $pin_pitch}] $middle $core_pins

set utopia_rx_pins [concat [bus utopia_rx_data 0 15] {utopia_rx_prty utopia_rx_soc utopia_rx_clav utopia_rx_enb_n} \
  [bus utopia_rx_addr 0 4] {clk_utopia_rx rst_utopia_rx_n}]
set utopia_rx_to [expr {$height - $margin_y - $fifo_height - $halo}]
set utopia_rx_from [expr {$utopia_rx_to - ([llength $utopia_rx_pins] - 1) * $pin_pitch}]
place_edge_pins west $utopia_rx_from $utopia_rx_to $utopia_rx_pins

set utopia_tx_pins [concat {rst_utopia_tx_n clk_utopia_tx utopia_tx_clav utopia_tx_enb_n} \
  [bus utopia_tx_addr 4 0] {utopia_tx_soc utopia_tx_prty} [bus utopia_tx_data 15 0]]
set utopia_tx_to [expr {$utopia_rx_from - 5 * $pin_pitch}]
set utopia_tx_from [expr {$utopia_tx_to - ([llength $utopia_tx_pins] - 1) * $pin_pitch}]
place_edge_pins west $utopia_tx_from $utopia_tx_to $utopia_tx_pins
if {$utopia_tx_from - $halo - $fifo_height < $middle + $halo} {
  utl::error FLW 11 "the transmit FIFO does not fit between the core clock pins and the utopia_tx pins"
}

# south edge, west to east, ending a halo short of the transmit pool
set ahb_pins [concat {ahb_hsel ahb_hready ahb_hwrite} [bus ahb_htrans 1 0] [bus ahb_hsize 2 0] [bus ahb_haddr 11 0] \
  [bus ahb_hwdata 31 0] [bus ahb_hrdata 31 0] {ahb_hreadyout ahb_hresp ahb_irq}]
set ahb_from [expr {$margin_x + $halo}]
set ahb_to [expr {$width - $margin_x - 2 * $ring_width - 3 * $halo}]
place_edge_pins south $ahb_from $ahb_to $ahb_pins

# notch edges, each spread over its middle half
set voice_rx_pins [concat {voice_rx_valid voice_rx_ready voice_rx_last} [bus voice_rx_data 31 0]]
set notch_width [expr {$width - $notch_x}]
place_edge_pins notch_south [expr {$notch_x + 0.25 * $notch_width}] [expr {$notch_x + 0.75 * $notch_width}] $voice_rx_pins

set room_pins [bus voice_tx_room 0 [expr {[llength [get_ports voice_tx_room*]] - 1}]]
set voice_tx_pins [concat {voice_tx_valid voice_tx_ready voice_tx_last} [bus voice_tx_data 31 0] $room_pins]
set notch_height [expr {$height - $notch_y}]
place_edge_pins notch_west [expr {$notch_y + 0.25 * $notch_height}] [expr {$notch_y + 0.75 * $notch_height}] $voice_tx_pins

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 10 "port [$bterm getName] has no pin"
  }
}

save_stage 2_1_floorplan
