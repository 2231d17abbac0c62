source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set ::clock_tree_built 1
open_stage $results/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer Metal4
refresh_timing
report_worst_slack -min
report_tns -min

# scan chains by leaf
# The chains are stitched in bands at placement, before the tree, so four links in five join flops of two
# leaves, and a link whose capture leaf is later than its launch leaf needs a hold buffer in shift: 947 of
# the 1,694 hold buffers of the 98b5e6f layout sat on scan inputs. Each chain now takes the flops of one
# leaf in a row, and each window of leaves, in the order in which the chain first reached them, from the
# latest to the earliest. Runs of flops joined through their data inputs stay whole, and the last run
# stays on the scan_out port. The hold buffers of the old links go with them, and hold is repaired again.
proc scan_successor {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst $buffers]
      }
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list "" $buffers]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set walked 0
set links_before 0
set links_after 0
set length_before 0.0
set length_after 0.0
set chain_buffers {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [scan_successor $net] next buffers
    lappend chain_buffers {*}$buffers
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  incr walked [llength $flops]

  set units {}
  set unit {}
  foreach inst $flops {
    if {[llength $unit] > 0 && [[$inst findITerm D] getNet] ne [[[lindex $unit end] findITerm Q] getNet]} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
  }
  set last $unit

  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set leaves {}
  dict for {leaf members} $groups {
    lappend leaves [list $leaf [late_arrival [[lindex $members 0 0] findITerm CLK]]]
  }
  set ordered {}
  for {set start 0} {$start < [llength $leaves]} {incr start $::env(BACK_SCAN_WINDOW)} {
    set window [lrange $leaves $start [expr {$start + $::env(BACK_SCAN_WINDOW) - 1}]]
    foreach entry [lsort -real -decreasing -index 1 $window] {
      foreach unit [dict get $groups [lindex $entry 0]] {
        lappend ordered {*}$unit
      }
    }
  }
  lappend ordered {*}$last

  # The window's sort can put another leaf first, and its first flop then takes the scan_in net.
  set source [[[lindex $flops 0] findITerm SCD] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne $source} {
      $scan_input disconnect
      $scan_input connect $source
    }
    set source [[$inst findITerm Q] getNet]
  }

  for {set index 1} {$index < [llength $flops]} {incr index} {
    foreach list [list $flops $ordered] name {length_before length_after} {
      lassign [[lindex $list $index] getLocation] x1 y1
      lassign [[lindex $list $index-1] getLocation] x0 y0
      set $name [expr {[set $name] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    if {[[[lindex $flops $index] findITerm CLK] getNet] eq [[[lindex $flops $index-1] findITerm CLK] getNet]} {
      incr links_before
    }
    if {[[[lindex $ordered $index] findITerm CLK] getNet] eq [[[lindex $ordered $index-1] findITerm CLK] getNet]} {
      incr links_after
    }
  }
}
if {$walked != $scan_flops} {
  utl::error FLW 92 "scan chains reach $walked of $scan_flops scan flops"
}
puts [format "scan chains: %d flops, %d of %d links within a leaf before and %d after, links %.0f um long before and %.0f um after" \
  $walked $links_before [expr {$walked - 12}] $links_after $length_before $length_after]

# buffers left without loads, from the ends of their trees up
set removed 0
foreach inst [lreverse $chain_buffers] {
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan chains: $removed buffers of the old links taken out"

# every chain again, from its scan_in
set walked 0
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set next [lindex [scan_successor $net] 0]] ne "" && $walked <= $scan_flops} {
    incr walked
    set net [[$next findITerm Q] getNet]
  }
}
if {$walked != $scan_flops} {
  utl::error FLW 93 "after the new order the scan chains reach $walked of $scan_flops scan flops"
}

# hold, as at the end of the tree stage, in the flow's reading with scan_en free
refresh_timing
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(BACK_HOLD_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement
global_connect

# results
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

save_stage 4_3_scan
