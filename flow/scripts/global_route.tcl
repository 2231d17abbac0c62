source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
open_stage $results/4_3_scan.odb
set_dont_use $::env(DONT_USE_CELLS)

# routing resources
# Signals use Metal2 to Metal5, on the 0.48 and 0.42 um tracks that the floorplan made, and clocks Metal3 to
# Metal5, as the tree stage estimated them. Metal2 and Metal3 are derated most, because crowding them slows
# detailed routing more than anything else.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(BACK_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(BACK_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(BACK_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(BACK_ADJUST_UPPER)

# global route
# A route with overflow stops the stage, so that a congested placement is judged here and not in
# detailed routing.
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  save_stage 5_1_grt_failed
  utl::error FLW 60 "global route: $message"
}

# repair on global routes
# Slew and capacitance are repaired from the routed lengths, then setup and hold. Each repair is followed
# by legalisation and an incremental route of the nets that moved.
# The margins are wide here, because the nets from the SRAM read registers in the channels extracted at
# twice their global-route capacitance (0.6 against 0.3 pF), and broke the slew and capacitance limits
# after routing while they met them here with the placement margins.
# An incremental route reroutes only the nets that moved, and it stopped with GRT-0232 (congestion too
# high) after the repair on a placement whose first route had needed 13 of its 30 extra passes. The nets
# are then all routed again, with the passes of the first route; overflow there still stops the stage.
proc end_incremental {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "incremental global route stopped ($message); every net is routed again"
    if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report} message]} {
      save_stage 5_1_grt_failed
      utl::error FLW 61 "global route after repair: $message"
    }
  }
}

# The repair itself reroutes the nets it buffers, and that incremental route stopped with GRT-0232 on the
# clean clone of 44ef05a. Its buffers are then legalized and every net is routed again.
estimate_parasitics -global_routing
if {[catch {repair_design -slew_margin $::env(BACK_SLEW_MARGIN) -cap_margin $::env(BACK_CAP_MARGIN)} message]} {
  puts "repair_design stopped ($message); every net is routed again"
  detailed_placement
  if {[catch {global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion_design.rpt} message]} {
    save_stage 5_1_grt_failed
    utl::error FLW 62 "global route after repair_design: $message"
  }
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(BACK_SLEW_MARGIN) -cap_margin $::env(BACK_CAP_MARGIN)
}
global_route -start_incremental
detailed_placement
end_incremental $reports/5_1_congestion_design.rpt

# Setup is repaired in the func reading that sign-off times, with scan_en held at 0. Hold waits for the
# extracted parasitics of the routed layout (eco.tcl): here every hold buffer rerouted its nets globally,
# and 224 endpoints had not been repaired after 25 minutes.
set ::flow_scan_en_free 0
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(BACK_SETUP_MARGIN) -max_passes $::env(BACK_REPAIR_PASSES)
read_constraints
global_route -start_incremental
detailed_placement
end_incremental $reports/5_1_congestion_timing.rpt

# The tree stage set the clock nets dont_touch against the timing repairs. Diodes must reach them as
# well, so the mark is cleared here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# antennas
repair_antennas $::env(BACK_DIODE) -iterations 5 -ratio_margin 10
check_placement
check_antennas -report_file $reports/5_1_antennas.log

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_1_grt
