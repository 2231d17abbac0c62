source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
open_stage $results/5_2_clock.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# extracted parasitics of the routed layout, from their own session
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_clock_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

# hold
# Hold is repaired in the flow's reading, with scan_en free, so that shift paths get their buffers, and
# setup then in the func reading that sign-off times. Fill goes first, so that the new cells find room.
remove_fillers
set before [net_pins]
set places [instance_places]
global_route -start_incremental

# long routes
# The detailed router can detour a net far beyond its global route, where the repair saw it. One net of
# a nand2_2, 900 um long, was routed at 0.59 pF, three times its global route, and reached a 3.2 ns edge
# against the 2.5 ns limit of its load. Each net over its slew or capacitance limit in the extracted
# layout gets a strong buffer beside its driver, which takes over the loads beyond the reach.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::redirectStringEnd]
set long_nets {}
foreach line [split $violations "\n"] {
  if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set sta_net [get_nets -of_objects $pin]
      dict set long_nets [get_full_name $sta_net] [sta::sta_to_db_net $sta_net]
    }
  }
}
set eco_buffers 0
# The database's net is taken from the timer's, not looked up by name: the timer's name of a net leaves
# out the escapes of its brackets, and the clean clone of 20f2245 stopped here on u_playout_writer.window[93].
dict for {name net} $long_nets {
  if {$net eq "NULL"} {
    utl::error FLW 64 "net $name over its limit is not in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    utl::error FLW 63 "net $name over its limit has no cell driver"
  }
  lassign [$driver getAvgXY] found x y
  set far {}
  set all {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    lappend all [$iterm getName]
    if {abs($load_x - $x) + abs($load_y - $y) > $::env(BACK_ECO_REACH) * [$block getDbUnitsPerMicron]} {
      lappend far [$iterm getName]
    }
  }
  if {[llength $far] == 0} {
    set far $all
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(BACK_ECO_LONG_BUFFER) -net $name -load_pins [get_pins $far] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_long_$eco_buffers -net_name eco_long_net_$eco_buffers
  puts [format "long net %s: %s given a %s for %d of %d loads" $name [[$driver getInst] getName] \
    $::env(BACK_ECO_LONG_BUFFER) [llength $far] [llength $all]]
  incr eco_buffers
}
puts "long nets given a buffer: $eco_buffers"

# Nets that a repair changes lose their extracted parasitics and have no estimate here (EST-0027): a
# repair_design at this point left a buffer driving 290 fF with a 1.8 ns edge, and an estimate from the
# placement cannot be mixed with the extracted values (EST-0104). Slew and capacitance are therefore
# repaired at global route, with wide margins, and this stage adds only hold buffers, which drive short
# nets beside their loads, and resizes cells for setup.
repair_timing -hold -hold_margin $::env(BACK_ECO_HOLD_MARGIN) -max_buffer_percent 20
set ::flow_scan_en_free 0
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
# Setup is mended by sizing and pin swaps alone: rebuffering reads the trees of the global routes, which a
# routed layout no longer has (RSZ-0074). The margin covers the nets that are routed again below: sized to
# +0.014 ns on the old routes, the layout came out at -0.213 ns once routed and extracted.
repair_timing -setup -setup_margin $::env(BACK_SETUP_MARGIN) -max_passes $::env(BACK_REPAIR_PASSES) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
detailed_placement

puts "eco: [destroy_touched_wires $before $places] nets rerouted"
global_route -end_incremental
route_again 5_3_eco
report_design_area
save_stage 5_3_eco
