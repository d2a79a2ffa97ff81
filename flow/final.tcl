source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco.tcl]

load_design 5_2_eco
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
report_stage 6_final
check_power_grid -net VDD
check_power_grid -net VSS

run_hook after_final
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
write_sdc [file join $build_dir 6_final.sdc]
write_db [file join $build_dir 6_final.odb]
