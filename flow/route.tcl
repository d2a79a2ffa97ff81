source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings route.tcl]
source [file join $flow_dir eco.tcl]
source [file join $flow_dir settings cts.tcl]
source [file join $flow_dir clock_trunk.tcl]

load_design 4_cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
run_hook before_route

# GLOBAL ROUTE
set congestion_report [file join $build_dir 5_congestion.rpt]
file delete $congestion_report
set_global_routing_layer_adjustment $route_signal_layers $layer_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report \
  -allow_congestion

# Only slew and load are repaired on global routes. Setup repair here also
# pads hold, and in packed rows it ran for minutes and was then taken back
# whole, while buffering the long nets recovered most of the setup loss.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
report_stage 5_global_route
landing_overflow [count_markers $congestion_report "no overflow"]
# Slack on global routes is read, not gated, since the repair on extracted
# wires comes after it. The final stage gates setup and hold.
puts [format "Global route: setup %.1f ps at slow, hold %.1f ps at fast" \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# DETAILED ROUTE
set drc_report [file join $build_dir 5_route_drc.rpt]
repair_antennas
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_iterations -output_drc $drc_report
set ::drc_report $drc_report
run_hook after_detailed_route

# CLOCK TRUNK ON THE ROUTED BLOCK
# The balance reads the extraction back as SPEF, which the timer then
# keeps; it runs last in this stage so that the repair stage times on its
# own extraction.
if {[trunk_built]} {
  set ::rcx_rules [file join $platform_dir rcx_patterns.rules]
  balance_routed_trunk $routed_balance_levels $routed_balance_rounds $routed_balance_tolerance \
    [file join $build_dir 5_route_trunk.spef]
  run_hook after_detailed_route
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# GATES
landing_router_drc [count_markers $drc_report]
landing_unrouted [llength [unrouted_nets]]
landing_supply [llength [unpowered_instances]]
landing_macros [llength [illegal_macros]]

run_hook after_route
save_stage 5_route
