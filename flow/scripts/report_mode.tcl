source [file join [file dirname [info script]] stage.tcl]

# timing of the placed design in one mode
# The mode's own constraints hold scan_en and scan_mode as signoff does. Setup is read at the slow corner
# and hold at the fast one, with ideal clocks until the tree is built.
set mode $::env(MODE)
read_db $results/3_place.odb
read_libraries
read_sdc $flow_dir/constraints/zenith_sar_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/scripts/layer_rc.tcl
estimate_parasitics -placement

set report [open $reports/3_place_$mode.txt w]
foreach {label corner delay} {setup slow max hold fast min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
  puts $report [format "%s %s %s: worst slack %.3f ns, total negative slack %.3f ns" $mode $label $corner $worst $total]
}
close $report
puts [exec cat $reports/3_place_$mode.txt]
report_checks -path_delay max -format end -group_path_count 3
