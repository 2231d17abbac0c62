source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
open_stage $results/5_4_setup.odb
set views $::env(BACK_VIEWS_DIR)
file mkdir $views

# final database
# The database and the DEF are written ahead of extraction, which drops the router's patches.
global_connect
save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells $::env(FILL_CELLS)

# block abstract
# The abstract blocks each layer that the block uses over its L-shaped outline only, so that the notch
# stays free for the neighbouring block, and leaves TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $results/6_final_abstract.lef
set stream [open $results/6_final_abstract.lef]
set abstract [read $stream]
close $stream
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obstruction "    LAYER $layer ;\n      POLYGON $outline ;\n"
}
append obstruction "  END\n"
regsub {  OBS\n.*?\n  END\n} $abstract $obstruction abstract
set stream [open $views/zenith_sar.lef w]
puts -nonewline $stream $abstract
close $stream

# parasitics
# The kit's extraction rules have one nominal corner. The slow view takes the capacitance 12% above it and
# the fast view 12% below, as sign-off's maximum and minimum RC corners do.
define_process_corner -ext_model_index 0 nominal
# The layout is extracted once: a second extraction kept the first adjustment, and the fast corner came
# out at 0.786 of nominal in place of 0.88.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $results/6_final_$corner.spef
  read_spef -corner $corner $results/6_final_$corner.spef
}

# timing on extracted parasitics, in the func reading that sign-off times
set ::flow_scan_en_free 0
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
foreach {corner delay} {slow max fast min slow min} {
  puts [format "final %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]]
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_design_area
report_cell_usage
