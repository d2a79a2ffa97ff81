source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings place.tcl]
source [file join $flow_dir settings cts.tcl]
source [file join $flow_dir eco.tcl]
source [file join $flow_dir clock_trunk.tcl]
source [file join $flow_dir scan.tcl]

load_design 3_place
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook before_cts

# MACRO CLOCK PINS
# The tree would put the memories on a trunk of their own, far from their
# registers' branches, so their clock pins join the register tree later.
set macro_clocks [detach_macro_clocks]

# CLOCK TRUNK
# clk gets a trunk of fixed depth, built by script, and the tree builder
# builds only ring_clk's small tree.
if {$clock_trunk} {
  build_clock_trunk [[[block] findBTerm clk] getNet] [lmap entry $macro_clocks { lindex $entry 0 }]
  if {$trunk_wide_level ne ""} {
    widen_trunk_wires trunk_wide $trunk_wide_widths $trunk_wide_spacings $trunk_wide_level
  }
  set cts_tool_args [list -clk_nets ring_clk]
} else {
  set cts_tool_args {}
}

# CLOCK TREE
run_hook cts_args
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_tool_args
if {!$clock_trunk} { attach_macro_clocks $macro_clocks }

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK BALANCE
if {$clock_trunk} {
  balance_trunk $trunk_balance_rounds $trunk_balance_tolerance $trunk_balance_top
  estimate_parasitics -placement
}

# PORT REGISTERS AT THE MEAN
if {!$clock_trunk} {
  balance_port_clocks $port_clock_target $port_clock_lowest $port_clock_tolerance \
    [list $port_clock_slew_limit $port_clock_shift_limit]
  estimate_parasitics -placement
}

# SCAN ORDER AND REPAIR
restitch_by_clock_leaf [file join $build_dir 3_scan_chains.txt] [file join $build_dir 4_scan_chains.txt]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# The memories ask for 55 ps of hold after the derate. Delay cells pay that
# in one or two cells an input where plain buffers take four or five.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
run_hook after_cts
report_stage 4_cts
report_clock_skew >> [file join $build_dir 4_cts.rpt]
save_stage 4_cts
