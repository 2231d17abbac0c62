source [file join [file dirname [info script]] stage.tcl]

# The final layout with its slow-corner parasitics is checked unless another database is named.
set database $results/6_final.odb
set parasitics $results/6_final_slow.spef
if {[info exists ::env(CHECK_CLOCKS_DB)]} {
  set database $::env(CHECK_CLOCKS_DB)
}
if {[info exists ::env(CHECK_CLOCKS_SPEF)]} {
  set parasitics $::env(CHECK_CLOCKS_SPEF)
}

# limits of the specification, in ns
set skew_limit 0.6
set insertion_limit 2.7
set port_window 0.15

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# slow corner alone
read_db $database
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/zenith_sar_func.sdc
if {$parasitics eq "placement"} {
  puts "note: parasitics estimated from placement, not extracted"
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $flow_dir/scripts/layer_rc.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  puts "note: parasitics estimated from a global route, not extracted"
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $flow_dir/scripts/layer_rc.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
report_worst_slack -max

# Each sink's late arrival of the rising edge. A clock gate's own clock pin is no sink, and a two-port
# SRAM's other clock pin belongs to the other clock.
set block [ord::get_db_block]
set arrival {}
foreach clock {core fabric utopia_rx utopia_tx netref} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {$clock ni [get_full_name [get_property $pin clocks]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    dict set arrival [[sta::sta_to_db_pin $pin] getName] $time
    if {[[$inst getMaster] isBlock]} {
      lappend macros $time
    } else {
      lappend flops $time
    }
  }
  set times [concat $flops $macros]
  if {[llength $flops] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "%-10s %5d registers %2d macro pins: arrival %.3f to %.3f ns, registers alone %.3f to %.3f ns" \
    $clock [llength $flops] [llength $macros] $earliest $latest \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  judge [expr {$latest - $earliest <= $skew_limit}] [format "%s skew %.3f ns within %.1f ns" \
    $clock [expr {$latest - $earliest}] $skew_limit]
  judge [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.3f ns within %.1f ns" \
    $clock $latest $insertion_limit]
}

# port registers
# Every register on a path from or to an interface's ports arrives within the window around their mean.
set interfaces {
  utopia_rx {utopia_rx_*}
  utopia_tx {utopia_tx_*}
  voice_rx {voice_rx_*}
  voice_tx {voice_tx_*}
  ahb {ahb_*}
}
foreach {interface pattern} $interfaces {
  set clock_pins {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $ends {
      foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [$iterm getName]
        if {[dict exists $arrival $name]} {
          dict set clock_pins $name [dict get $arrival $name]
        }
      }
    }
  }
  if {[dict size $clock_pins] == 0} {
    judge 0 "$interface has no port registers"
    continue
  }
  set times [dict values $clock_pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set off 0.0
  dict for {name time} $clock_pins {
    if {abs($time - $mean) > $off} {
      set off [expr {abs($time - $mean)}]
      set farthest $name
    }
  }
  puts [format "%-10s %4d port registers, mean arrival %.3f ns, farthest %s" $interface [llength $times] $mean $farthest]
  judge [expr {$off <= $port_window}] [format "%s port registers within %.3f ns of their mean (%.0f ps)" \
    $interface $off [expr {$port_window * 1000}]]
}

if {$failures > 0} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
