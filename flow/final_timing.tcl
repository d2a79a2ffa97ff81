source [file join [file dirname [info script]] setup.tcl]

# One mode a session, with that mode's constraints alone, on the final
# database and its extracted wires at each corner.
set mode $::env(FLOW_MODE)
load_design 6_final
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}

set report [file join $build_dir 6_final_$mode.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report

# GATES
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "Final %s: setup %.1f ps at slow, hold %.1f ps at fast" $mode $setup_slack $hold_slack]
landing_setup $mode [expr {$setup_slack < 0}]
landing_hold $mode [expr {$hold_slack < 0}]
