source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
open_stage $results/5_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# fill
# Plain fill cells go in ahead of detailed routing, which then routes around them. Decap cells are kept
# out, because they broke Metal1 spacing next to routed wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# detailed route
# The signal layers set above bound the detailed router too, so that only Metal1 (pin access) to Metal5
# carry signals. TopMetal1 holds the supply straps and TopMetal2 stays empty.
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log -verbose 1

# Antennas that the detailed routes still break get diodes, which take the place of fill, and the
# router mends the nets again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $::env(BACK_DIODE) -iterations 1
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_2_antennas.log
if {![design_is_routed]} {
  utl::error FLW 61 "nets are left unrouted"
}

report_design_area
save_stage 5_route
