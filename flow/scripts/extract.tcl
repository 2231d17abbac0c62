source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
# The routed layout is extracted unless another stage's database is named.
set input 5_route
set output 5_2_route
if {[info exists ::env(EXTRACT_INPUT)]} {
  set input $::env(EXTRACT_INPUT)
  set output $::env(EXTRACT_OUTPUT)
}
open_stage $results/$input.odb

# Extraction has a session of its own, because it drops the router's patches from the database, and the
# router then found 97,000 minimum-area faults when it was asked to mend a few nets. The kit's rules have
# one nominal corner: the slow corner takes the capacitance 12% above it and the fast one 12% below, as in
# the final stage.
define_process_corner -ext_model_index 0 nominal
# The layout is extracted once: a second extraction kept the first adjustment, and the fast corner came
# out at 0.786 of nominal in place of 0.88.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $results/${output}_$corner.spef
}
