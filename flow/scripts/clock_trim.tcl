source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# The tree stage's own timer read the utopia_tx port subtree 0.19 ns earlier than a new session on the
# database it saved, and the extracted layout agreed with the new session. Gated branches and port
# registers are therefore measured again here, in a session of their own. A late gate is hung again
# earlier and an early one gets buffers in front of it. A late port register is only reported.
open_stage $results/4_2_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer Metal4
set pad_prefix clock_trim
set tree_buffers 0
refresh_timing

# The tree stage left its clock nets untouchable for the repairs, and they are so again at the end.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

set clock_roots {core clk_core fabric clk_fabric utopia_rx clk_utopia_rx utopia_tx clk_utopia_tx netref clk_netref}
proc clock_of {iterm} {
  return [lindex [get_full_name [get_property [get_pins [$iterm getName]] clocks]] 0]
}

# clock gates
# Gates are padded in rounds: each early gate gets one buffer, the timer is brought up to date once for all,
# and a buffer that left its gate farther from the mean than before is taken out again. Padding several
# hundred gates one at a time, with the timer brought up to date after each buffer, took most of an hour.
set gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set input [$inst findITerm CLK]
  set root [dict get $clock_roots [clock_of $input]]
  lappend gates [list $inst $input $root [register_clock_pins [[$gated getNet] getName]]]
}
set dbu [$block getDbUnitsPerMicron]
set means [root_means $gates]
set late {}
foreach entry $gates {
  lassign $entry inst input root branch
  if {[mean_arrival $branch] - [dict get $means $root] > $::env(BACK_LEAF_WINDOW)} {
    lappend late $entry
  }
}
foreach entry $late {
  lassign $entry inst input root branch
  set depth [expr {[mean_arrival $branch] - [late_arrival $input]}]
  $input disconnect
  refresh_timing
  lassign [balance $input $root [list mean_arrival [register_clock_pins $root]] $depth [list mean_arrival $branch]] top error
  array unset ::tree
  puts [format "clock gate %s: hung again on %s, %.3f ns off the mean" [$inst getName] [[$top getNet] getName] $error]
}
set kept [pad_in_rounds $gates "clock gates" $::env(BACK_HANG_TOLERANCE)]
set means [root_means $gates]
set errors [lsort -real [lmap entry $gates {
  lassign $entry inst input root branch
  expr {[mean_arrival $branch] - [dict get $means $root]}
}]]
puts [format "clock gates: %d hung again, %d buffers in all, registers from %.3f to %.3f ns off their clock's mean" [llength $late] $kept \
  [lindex $errors 0] [lindex $errors end]]

# early registers
# A register far ahead of its clock's mean, such as one hung on an upper branch, gets buffers of its own.
# On the first gated layout two tx_packer registers were 0.4 ns ahead of the mean and set the core skew.
set early {}
foreach root {clk_core clk_fabric clk_utopia_rx clk_utopia_tx} {
  set registers [register_clock_pins $root]
  set mean [mean_arrival $registers]
  foreach iterm $registers {
    if {[late_arrival $iterm] < $mean - $::env(BACK_EARLY_REGISTER)} {
      lappend early [list [$iterm getInst] $iterm $root [list $iterm]]
    }
  }
}
set kept [pad_in_rounds $early "early registers" $::env(BACK_EARLY_REGISTER)]
puts "early registers: [llength $early], $kept buffers"

# port registers
# The registers are found as the clock check finds them, from each interface's ports, and only those of
# the interface's own clock are trimmed.
foreach {interface pattern} {utopia_rx utopia_rx_* utopia_tx utopia_tx_* voice_rx voice_rx_* voice_tx voice_tx_* ahb ahb_*} {
  set registers {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $ends {
      foreach iterm [clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]]] {
        if {[get_property [get_pins [$iterm getName]] is_register_clock]} {
          dict set registers [clock_of $iterm] [$iterm getName] $iterm
        }
      }
    }
  }
  set clock ""
  dict for {name found} $registers {
    if {$clock eq "" || [dict size $found] > [dict size [dict get $registers $clock]]} {
      set clock $name
    }
  }
  set registers [dict values [dict get $registers $clock]]

  set target [list mean_arrival $registers]
  set padded 0
  foreach iterm $registers {
    incr padded [lindex [pad_while_early $iterm [list late_arrival $iterm] $target] 2]
  }
  set times [lmap iterm $registers {late_arrival $iterm}]
  puts [format "port registers of %s: %d buffers, %.3f to %.3f ns about %.3f ns" $interface $padded \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [current $target]]
}

# The new buffers are legalized with every other cell fixed.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${pad_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend movable $inst
  }
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach net [$block getNets] {
  if {[string match ${pad_prefix}_net_* [$net getName]]} {
    lappend held $net
  }
}
foreach net $held {
  $net setDoNotTouch 1
}
refresh_timing

# results
foreach clock {core fabric utopia_rx utopia_tx netref} {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {$clock in [get_full_name [get_property $pin clocks]]
        && [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm GCLK] eq "NULL"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  puts [format "%s registers %.3f to %.3f ns" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
report_worst_slack -max
report_worst_slack -min

save_stage 4_cts
