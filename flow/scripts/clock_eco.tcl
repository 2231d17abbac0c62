source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# The first round starts from the routed layout, a later one from the round before, each with the slow
# parasitics extracted from its input in a session of its own. Each round first writes the core skew of
# its input, and the round after the last one only does that.
set round $::env(CLOCK_ECO_ROUND)
set previous [expr {$round - 1}]
if {$previous == 0} {
  set input $results/5_route.odb
  set parasitics $results/5_2_route_slow.spef
} else {
  set input $results/5_2_clock_$previous.odb
  set parasitics $results/5_2_clock_${previous}_slow.spef
}

# Skew is signed off at the slow corner, so that corner alone is loaded.
read_db $input
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_constraints
read_spef $parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}
proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}
# Arrivals are read from the extracted layout before any change, since a net that a change touches
# loses its parasitics. A pin added later, such as a pad buffer's input, has no arrival.
set pin_times {}
proc arrival {iterm} {
  if {[dict exists $::pin_times [$iterm getName]]} {
    return [dict get $::pin_times [$iterm getName]]
  }
  if {$::frozen} {
    return ""
  }
  set time [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {$time eq ""} {
    utl::error FLW 70 "no clock arrival at [$iterm getName]"
  }
  dict set ::pin_times [$iterm getName] $time
  return $time
}
set frozen 0
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# core clock tree
# Each net below the pin is walked through buffers and gates. A net reached through buffers alone is
# ungated, and only those nets may take a moved pin, since a gated net would change what it clocks.
set sinks {}
set node_input {}
set ungated {}
set pending [list [list [[$block findBTerm clk_core] getNet] 1]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net free
  set pending [lrange $pending 1 end]
  if {$free} {
    dict set ungated [$net getName] $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      dict set node_input [$inst getName] $iterm
      lappend pending [list [[$inst getFirstOutput] getNet] $free]
    } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set node_input [$inst getName] $iterm
      lappend pending [list [[$inst findITerm GCLK] getNet] 0]
    } elseif {[get_property [get_pins [$iterm getName]] is_clock]} {
      dict set sinks [$iterm getName] $iterm
    }
  }
}

# sinks below a tree cell
proc sinks_below {inst} {
  set found {}
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::node_input [$load getName]] && [dict get $::node_input [$load getName]] eq $iterm} {
      lappend found {*}[sinks_below $load]
    } elseif {[dict exists $::sinks [$iterm getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# nets below a tree cell, which a pin of that cell must never join
proc nets_below {inst} {
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
  set found [list [[$output getNet] getName]]
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::node_input [$load getName]] && [dict get $::node_input [$load getName]] eq $iterm} {
      lappend found {*}[nets_below $load]
    }
  }
  return $found
}

# Port registers stay as they are, since each interface's registers are held within 150 ps of their own
# mean. They are found from the ports, as the clock check finds them.
set port_sinks {}
foreach port [get_ports {voice_rx_* voice_tx_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $ends {
    foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getITerms] {
      if {[dict exists $sinks [$iterm getName]]} {
        dict set port_sinks [$iterm getName] 1
      }
    }
  }
}
puts "clock eco round $round: [dict size $port_sinks] port registers left as they are"
proc holds_port_register {iterms} {
  foreach iterm $iterms {
    if {[dict exists $::port_sinks [$iterm getName]]} {
      return 1
    }
  }
  return 0
}

set times {}
dict for {name iterm} $sinks {
  dict set times $name [arrival $iterm]
}
dict for {name net} $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      arrival $iterm
    }
  }
}
set sorted [lsort -real [dict values $times]]
set count [llength $sorted]
puts [format "clock eco round %d: %d core sinks, arrival %.3f to %.3f ns (%.3f ns)" $round $count \
  [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

# window
# The window of the given width that holds the most sinks is kept, and every sink outside it is brought in.
set width $::env(BACK_CLOCK_ECO_WINDOW)
set best_outside $count
set upper 0
for {set lower 0} {$lower < $count} {incr lower} {
  while {$upper < $count && [lindex $sorted $upper] <= [lindex $sorted $lower] + $width} {
    incr upper
  }
  set outside [expr {$lower + $count - $upper}]
  if {$outside < $best_outside} {
    set best_outside $outside
    set low [lindex $sorted $lower]
  }
}
set high [expr {$low + $width}]
puts [format "clock eco round %d: window %.3f to %.3f ns, %d sinks outside" $round $low $high $best_outside]
set stream [open $results/5_2_clock_${previous}_skew.txt w]
puts $stream [format %.4f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
close $stream
set stream [open $results/5_2_clock_edits.txt w]
puts $stream 0
close $stream
if {[lindex $sorted end] - [lindex $sorted 0] <= $::env(BACK_CLOCK_ECO_SKEW) || $best_outside == 0} {
  puts "clock eco round $round: core skew within [format %.3f $::env(BACK_CLOCK_ECO_SKEW)] ns, no change"
  exit
}
if {$round > $::env(BACK_CLOCK_ECO_ROUNDS)} {
  puts "clock eco round $round: measured only"
  exit
}

# delay of one pad buffer, read from the tree's own pads that drive a single register
set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 0]]
set delays {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master || ![dict exists $node_input [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [dict exists $sinks [[lindex $loads 0] getName]]} {
    lappend delays [expr {[arrival [lindex $loads 0]] - [arrival [$inst findITerm A]]}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 71 "no pad buffer of [$master getName] drives a single register"
}
set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
set frozen 1
puts [format "clock eco round %d: pad buffer %s, median delay %.3f ns over %d pads" $round [$master getName] $pad_delay [llength $delays]]

# The clock nets were left untouchable for the repairs, and are so again at the end.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

remove_fillers
set before [net_pins]
set places [instance_places]
global_route -start_incremental

set edits 0
set pad_count 0

# A chain of buffers goes in front of the pin, beside it.
proc pad_pin {iterm buffers} {
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $buffers} {incr step} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $::block $::master clock_eco_${::round}_$::pad_count]
    set branch [odb::dbNet_create $::block clock_eco_${::round}_net_$::pad_count]
    incr ::pad_count
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    lappend ::held $branch
    set iterm [$buffer findITerm A]
  }
}

# early sinks
# A leaf whose sinks all come early is padded in front of its buffer, so that its sinks move together;
# other early sinks are padded one by one. Each gets the fewest buffers that bring it into the window.
set early {}
dict for {name time} $times {
  if {$time < $low && ![dict exists $port_sinks $name]} {
    dict lappend early [[[dict get $sinks $name] getNet] getName] $name
  }
}
dict for {net_name names} $early {
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaf 0
  if {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set leaf [expr {[dict exists $node_input [$driver getName]] && [llength $loads] == [llength $names]
      && ![holds_port_register $loads]}]
  }
  if {$leaf} {
    set leaf_times [lmap name $names {dict get $times $name}]
    set buffers [expr {int(ceil(($low - [tcl::mathfunc::min {*}$leaf_times]) / $pad_delay))}]
    if {[tcl::mathfunc::max {*}$leaf_times] + $buffers * $pad_delay <= $high} {
      pad_pin [dict get $node_input [$driver getName]] $buffers
      incr edits
      puts [format "early leaf %s: %d sinks from %.3f ns, %d pad buffers in front of %s" $net_name [llength $names] \
        [tcl::mathfunc::min {*}$leaf_times] $buffers [$driver getName]]
      continue
    }
  }
  foreach name $names {
    set buffers [expr {int(ceil(($low - [dict get $times $name]) / $pad_delay))}]
    pad_pin [dict get $sinks $name] $buffers
    incr edits
    puts [format "early sink %s: %.3f ns, %d pad buffers" $name [dict get $times $name] $buffers]
  }
}

# late sinks
# A late sink is moved earlier with the highest cell above it whose sinks can all move by as much: its
# gate for a gated sink, else its leaf buffer or the sink itself. The cell's input pin joins the ungated net
# nearby, with room for one more load, whose nearest load arrives closest to the wanted time. The move
# takes the subtree a little past the window's edge, toward its middle, by no more than its earliest sink
# allows.
# The new branch loads its driver: about 0.2 ps per um, from the 1.27 kOhm load slope of sg13g2_buf_4 at
# the slow corner and the 0.185 fF/um of Metal4. That delay also reaches the net's other sinks and is
# only an estimate, so it counts twice in the cost, and a net takes one moved pin a round at most. The
# reach doubles while no net comes within the tolerance.
set wire_delay 0.0002
set taken {}
proc move_pin {iterm wanted own} {
  set reach [expr {$::env(BACK_HANG_REACH) * $::dbu}]
  set best ""
  set best_cost 1e9
  while {$best_cost > $::env(BACK_HANG_TOLERANCE) && $reach <= 8 * $::env(BACK_HANG_REACH) * $::dbu} {
    dict for {name net} $::ungated {
      if {$name in $own || [dict exists $::taken $name]} {
        continue
      }
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 0 || [llength $loads] >= $::env(BACK_CTS_CLUSTER_SIZE)} {
        continue
      }
      set nearest ""
      set nearest_distance 1e12
      foreach load $loads {
        if {[arrival $load] ne "" && [distance $load $iterm] < $nearest_distance} {
          set nearest_distance [distance $load $iterm]
          set nearest $load
        }
      }
      if {$nearest eq "" || $nearest_distance * $::dbu > $reach} {
        continue
      }
      set time [expr {[arrival $nearest] + $::wire_delay * $nearest_distance}]
      set cost [expr {abs($time - $wanted) + $::wire_delay * $nearest_distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $time
      }
    }
    set reach [expr {2 * $reach}]
  }
  if {$best eq ""} {
    return ""
  }
  $iterm disconnect
  $iterm connect $best
  dict set ::taken [$best getName] 1
  return [list [$best getName] $best_time]
}

set moved {}
set late_names [lmap {name time} $times {expr {$time > $high && ![dict exists $port_sinks $name] ? $name : [continue]}}]
foreach name [lsort -command {apply {{a b} {expr {[dict get $::times $b] > [dict get $::times $a] ? 1 : -1}}}} $late_names] {
  set iterm [dict get $sinks $name]
  if {[dict exists $moved $name]} {
    continue
  }

  # the cell to move, and the shift that brings its sinks in
  # Buffers below a gate are passed on the way to the gate. The first cell whose input is on an ungated
  # net is taken, if its sinks span no more than the window.
  set candidate $iterm
  set members [list $iterm]
  set driver [[$iterm getNet] getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  while {$inst ne "" && [dict exists $node_input [$inst getName]]} {
    set input [dict get $node_input [$inst getName]]
    if {![dict exists $ungated [[$input getNet] getName]] && ![is_gate $inst]} {
      set inst [[[$input getNet] getFirstOutput] getInst]
      continue
    }
    set below [sinks_below $inst]
    set below_times [lmap sink $below {dict get $times [$sink getName]}]
    if {[dict exists $ungated [[$input getNet] getName]] && ![holds_port_register $below]
        && [tcl::mathfunc::max {*}$below_times] - $high <= [tcl::mathfunc::min {*}$below_times] - $low} {
      set candidate $input
      set members $below
    }
    break
  }
  if {![dict exists $ungated [[$candidate getNet] getName]]} {
    puts "late sink $name: [format %.3f [dict get $times $name]] ns, no cell above it on an ungated net, left"
    continue
  }
  set member_times [lmap sink $members {dict get $times [$sink getName]}]
  set need [expr {[tcl::mathfunc::max {*}$member_times] - $high}]
  set room [expr {[tcl::mathfunc::min {*}$member_times] - $low}]
  set shift [expr {min($room, $need + min(0.05, 0.5 * ($room - $need)))}]
  set own [expr {$candidate eq $iterm ? {} : [nets_below [$candidate getInst]]}]
  lappend own [[$candidate getNet] getName]
  set wanted [expr {[arrival $candidate] - $shift}]
  set result [move_pin $candidate $wanted $own]
  if {$result eq ""} {
    puts "late sink $name: no ungated net with room near [$candidate getName], left"
    continue
  }
  lassign $result net time
  foreach sink $members {
    dict set moved [$sink getName] 1
  }
  incr edits
  puts [format "late %s: %d sinks from %.3f to %.3f ns, input at %.3f ns moved to %s, estimated %.3f ns (wanted %.3f)" \
    [$candidate getName] [llength $members] [tcl::mathfunc::min {*}$member_times] [tcl::mathfunc::max {*}$member_times] \
    [arrival $candidate] $net $time $wanted]
}
puts "clock eco round $round: $edits edits, $pad_count pad buffers"

# The pad buffers are legalized with every other cell fixed.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_eco_${round}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend movable $inst
  }
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
foreach net $held {
  $net setDoNotTouch 1
}

puts "clock eco round $round: [destroy_touched_wires $before $places] nets routed again"
global_route -end_incremental
route_again 5_2_clock_$round
report_design_area
write_db $results/5_2_clock_$round.odb
set stream [open $results/5_2_clock_edits.txt w]
puts $stream $edits
close $stream
