set pad_prefix clock_pad

proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

# nets of the tree below a root
proc tree_nets {root} {
  if {[info exists ::tree($root)]} {
    return $::tree($root)
  }
  set found {}
  set pending [list [$::block findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set ::tree($root) $found
  return $found
}

proc late_arrival {iterm} {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 53 "no clock arrival at [$iterm getName] on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]"
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The timer is brought up to date after each change, because the pin queries below read stale state
# and can crash otherwise.
proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A buffer is put in front of the pin, beside it, and the buffer's input is returned. The timer is brought up
# to date unless the caller does that itself after a batch.
proc pad_pin {iterm {refresh 1}} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 0]]
  set buffer [odb::dbInst_create $::block $master ${::pad_prefix}_$::tree_buffers]
  set branch [odb::dbNet_create $::block ${::pad_prefix}_net_$::tree_buffers]
  incr ::tree_buffers
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm X] connect $branch
  [$buffer findITerm A] connect $net
  if {$refresh} {
    refresh_timing
  }
  return [$buffer findITerm A]
}

# The buffer in front of a pin is taken out again.
proc unpad_pin {iterm padded} {
  set buffer [$padded getInst]
  set net [$padded getNet]
  set branch [[$buffer findITerm X] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
  $iterm connect $net
}

# A target is a time, or a command that gives the mean arrival of other registers. The command is read
# again after each change, because a branch hung on an upper net loads it and moves the registers below.
proc current {target} {
  if {[string is double -strict $target]} {
    return $target
  }
  return [eval $target]
}

# Buffers are put in front of an early pin while each brings it nearer the target. The top pin, the
# error and the number of buffers kept are returned.
proc pad_while_early {iterm measure target} {
  set error [expr {[eval $measure] - [current $target]}]
  set kept 0
  while {$error < -$::env(BACK_HANG_TOLERANCE)} {
    set padded [pad_pin $iterm]
    set padded_error [expr {[eval $measure] - [current $target]}]
    if {abs($padded_error) >= abs($error)} {
      unpad_pin $iterm $padded
      refresh_timing
      break
    }
    set iterm $padded
    set error $padded_error
    incr kept
  }
  return [list $iterm $error $kept]
}

# Supply pins are left out of the queries, on which the timer crashes.
proc clock_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [get_pins [$iterm getName]] is_clock]} {
      lappend found $iterm
    }
  }
  return $found
}

# The registers of a root's own tree, gated branches aside, give the target of a gate.
proc register_clock_pins {root} {
  set found {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]
          && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# mean arrival of the ungated registers of each root of the entries
proc root_means {gates} {
  set means {}
  foreach entry $gates {
    set root [lindex $entry 2]
    if {![dict exists $means $root]} {
      dict set means $root [mean_arrival [register_clock_pins $root]]
    }
  }
  return $means
}

# Early entries get one buffer each in a round; the timer is brought up to date once for all, and a buffer
# that left its entry farther from the mean than before is taken out again. The result is the number of
# buffers kept.
proc pad_in_rounds {entries label limit} {
  set kept 0
  for {set round 1} {$round <= 4} {incr round} {
    set means [root_means $entries]
    set padded {}
    foreach entry $entries {
      lassign $entry inst input root branch
      set error [expr {[mean_arrival $branch] - [dict get $means $root]}]
      if {$error < -$limit} {
        lappend padded [list $entry $error [pad_pin $input 0]]
      }
    }
    if {[llength $padded] == 0} {
      break
    }
    refresh_timing
    set undone 0
    foreach pad $padded {
      lassign $pad entry error top
      lassign $entry inst input root branch
      if {abs([mean_arrival $branch] - [dict get $means $root]) >= abs($error)} {
        unpad_pin $input $top
        incr undone
      }
    }
    if {$undone > 0} {
      refresh_timing
    }
    incr kept [expr {[llength $padded] - $undone}]
    puts [format "%s, round %d: %d padded, %d of them taken out again" $label $round [llength $padded] $undone]
    array unset ::tree
    if {$undone == [llength $padded]} {
      break
    }
  }
  return $kept
}

# The pin joins the tree net that passes nearby with room for one more load, and whose nearest load
# arrives closest to the wanted time. With early set, nets that arrive later than the wanted time count only
# when no other net does, and then the earliest of them is taken. The reach doubles until a net is found.
# A clock port's own net is never taken: on the tree of 90e7504, four gates hung on clk_core ahead of the
# trunk loaded the pin's net with their wires and made every core register about 0.8 ns late.
proc hang_on_tree {iterm root wanted {early 0}} {
  lassign [$iterm getAvgXY] found x y
  set own [[$iterm getInst] getFirstOutput]
  set reach [expr {$::env(BACK_HANG_REACH) * $::dbu}]
  set die [$::block getDieArea]
  set best ""
  set best_cost 1e9
  while {$reach < 2 * ([$die dx] + [$die dy])} {
    foreach net [tree_nets $root] {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0 || [llength $loads] >= $::env(BACK_CTS_CLUSTER_SIZE)
          || ($own ne "NULL" && $net eq [$own getNet]) || [llength [$net getBTerms]] > 0} {
        continue
      }
      set nearest ""
      set distance 1e12
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < $distance} {
          set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
          set nearest $load
        }
      }
      if {$distance > $reach} {
        continue
      }
      set late [expr {[late_arrival $nearest] - $wanted}]
      set cost [expr {$early && $late > $::env(BACK_HANG_TOLERANCE) ? 1e6 + $late : abs($late)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best_cost < 1e6} {
      break
    }
    set reach [expr {2 * $reach}]
  }
  if {$best eq ""} {
    utl::error FLW 51 "no net below $root has room for [$iterm getName]"
  }
  $iterm connect $best
  refresh_timing
  return [$best getName]
}

# A branch of the given depth is hung on the latest nearby net that reaches it no later than the target,
# and buffers are put in front of it while that brings it nearer the target. A branch that still arrives
# late, from the wire to it, is hung again earlier. The top pin and the error are returned.
proc balance {iterm root target depth measure} {
  set wanted [expr {[current $target] - $depth}]
  for {set round 1} {$round <= 3} {incr round} {
    hang_on_tree $iterm $root $wanted 1
    set error [expr {[eval $measure] - [current $target]}]
    if {$error <= $::env(BACK_HANG_TOLERANCE)} {
      break
    }
    $iterm disconnect
    refresh_timing
    set wanted [expr {$wanted - $error}]
  }
  if {[$iterm getNet] eq "NULL"} {
    hang_on_tree $iterm $root $wanted 1
    set error [expr {[eval $measure] - [current $target]}]
  }
  return [pad_while_early $iterm $measure $target]
}
