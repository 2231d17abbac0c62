source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
open_stage $results/5_3_eco.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the ECO's layout, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_eco_$corner.spef
}

# setup misses in the func reading that sign-off times
set ::flow_scan_en_free 0
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
report_worst_slack -max
set margin $::env(BACK_SETUP_ECO_MARGIN)
set misses {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "setup eco: [expr {[llength $misses] / 2}] endpoints below [format %.3f $margin] ns"
if {[llength $misses] == 0} {
  save_stage 5_4_setup
  exit
}

# Each miss left here was sized by the ECO with a margin of BACK_SETUP_MARGIN and lost it when its nets were
# routed again. Its register's clock is delayed by a chain of pad buffers, so that no data net is touched.
# The registers that it launches to must keep the margin too, and the core's latest sink bounds the pad, so
# that neither skew nor insertion delay grows.
set core_latest 0.0
foreach pin [all_registers -clock_pins -clock core] {
  if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm GCLK] ne "NULL"} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time > $core_latest} {
    set core_latest $time
  }
}

# delay of one pad, read from the tree's buffers of that cell that drive a single register
set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 0]]
set delays {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master || [[$inst getFirstOutput] getNet] eq "NULL"
      || [[[$inst getFirstOutput] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "CLK"} {
    continue
  }
  set end [get_property [get_pins [[lindex $loads 0] getName]] arrival_max_rise]
  set start [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  if {$end ne "" && $start ne ""} {
    lappend delays [expr {$end - $start}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 95 "no clock buffer of [$master getName] drives a single register"
}
set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
puts [format "setup eco: pad %s, median delay %.3f ns over %d" [$master getName] $pad_delay [llength $delays]]

set plans {}
foreach {name slack} $misses {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set clock_iterm [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    puts "setup eco: $name is no register's data pin, left"
    continue
  }
  if {[dict exists $plans [$inst getName]]} {
    continue
  }
  set buffers [expr {int(ceil(($margin - $slack) / $pad_delay))}]
  set shift [expr {$buffers * $pad_delay}]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set launch [get_property [get_pins [$inst getName]/Q] slack_max]
  if {$arrival + $shift > $core_latest} {
    puts [format "setup eco: %s at %.3f ns, clock at %.3f ns, %d pads would pass the core's latest sink at %.3f ns, left" \
      $name $slack $arrival $buffers $core_latest]
    continue
  }
  if {$launch < $shift + $margin} {
    puts [format "setup eco: %s at %.3f ns, its launches at %.3f ns leave no room for %d pads, left" $name $slack $launch $buffers]
    continue
  }
  dict set plans [$inst getName] [list $buffers $slack $arrival $launch]
}

# Hold is judged in the flow's reading, with scan_en free, so that shift paths count too, against every
# data input of the register. The slow delay of a pad bounds its fast one.
set ::flow_scan_en_free 1
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
dict for {name plan} $plans {
  lassign $plan buffers slack arrival launch
  set shift [expr {$buffers * $pad_delay}]
  set hold 1e9
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
      set pin_slack [get_property [get_pins [$iterm getName]] slack_min]
      if {$pin_slack ne "" && $pin_slack < $hold} {
        set hold $pin_slack
      }
    }
  }
  set shift_launch [get_property [get_pins $name/Q] slack_max]
  if {$hold < $shift + $::env(BACK_ECO_HOLD_MARGIN) || $shift_launch < $shift + $margin} {
    puts [format "setup eco: %s, hold %.3f ns or shift launch %.3f ns leaves no room for %d pads, left" $name $hold \
      $shift_launch $buffers]
    dict unset plans $name
  }
}
puts "setup eco: [dict size $plans] registers to pad"
if {[dict size $plans] == 0} {
  save_stage 5_4_setup
  exit
}

# pads in front of the clock pins, beside them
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
set pad_count 0
dict for {name plan} $plans {
  lassign $plan buffers slack arrival launch
  set iterm [[$block findInst $name] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $buffers} {incr step} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master setup_eco_$pad_count]
    set branch [odb::dbNet_create $block setup_eco_net_$pad_count]
    incr pad_count
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    lappend held $branch
    set iterm [$buffer findITerm A]
  }
  puts [format "setup eco: %s at %.3f ns, clock at %.3f ns, launches at %.3f ns, %d pads" $name $slack $arrival $launch $buffers]
}

# The pads are legalized with every other cell fixed.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match setup_eco_* [$inst getName]]} {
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

puts "setup eco: [destroy_touched_wires $before $places] nets routed again"
global_route -end_incremental
route_again 5_4_setup
report_design_area
save_stage 5_4_setup
