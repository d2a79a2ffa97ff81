source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings route.tcl]
source [file join $flow_dir eco.tcl]

load_design 4_cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
run_hook before_route

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_signal_layers $layer_adjustment
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [file join $build_dir 5_congestion.rpt]

# Only slew and load are repaired on global routes. Setup repair here also
# pads hold, and in packed rows it ran for minutes and was then taken back
# whole, while buffering the long nets recovered most of the setup loss.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir 5_congestion_repair.rpt]
report_stage 5_global_route

# DETAILED ROUTE
repair_antennas
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_iterations -output_drc [file join $build_dir 5_route_drc.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement

run_hook after_route
save_stage 5_route
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage 5_route
