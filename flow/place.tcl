source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings place.tcl]
source [file join $flow_dir scan.tcl]

load_design 2_floorplan
# Shift paths from each register into the next scan input are timed in the
# functional clock, so that they get hold repair.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_place

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains 31 $scan_band $scan_sync_pattern [file join $build_dir 3_scan_chains.txt]

# REPAIR
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
run_hook after_place
report_stage 3_place
save_stage 3_place
