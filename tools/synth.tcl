set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source $::env(SYNTH_SETTINGS)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
set_port_buffer $port_buffer

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out stages]

# RESULTS
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate > [file join $out estimate.txt]
write_netlist [file join $out $top.v]
