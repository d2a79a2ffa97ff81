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

# Hold was repaired behind the tree. Repaired again on global routes it
# took tens of thousands of cells in packed rows without converging, so
# only setup is repaired here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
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
