source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings route.tcl]
source [file join $flow_dir eco.tcl]
source [file join $flow_dir markers.tcl]

load_design 5_route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set ::rcx_rules [file join $platform_dir rcx_patterns.rules]

# ROUTER MARKERS
# Fill comes out so that new cells find room, and goes back afterwards.
remove_fillers
set ::drc_report [file join $build_dir 5_1_repair_drc.rpt]
if {[count_markers [file join $build_dir 5_route_drc.rpt]] > 0} {
  reroute_marked_nets [file join $build_dir 5_route_drc.rpt]
}

# TIMING REPAIR ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::rcx_rules
set ::repair_done 0
run_hook routed_repair
if {!$::repair_done} {
  routed_repair_round $repair_setup_margin $repair_hold_margin
  detailed_route -output_drc $::drc_report
}
filler_placement $fill_cells
global_connect
check_placement

# GATES
landing_router_drc [count_markers $::drc_report]
landing_unrouted [llength [unrouted_nets]]
landing_supply [llength [unpowered_instances]]

save_stage 5_1_repair
