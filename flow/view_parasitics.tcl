# PARASITICS OF THE SIGN-OFF'S KIND
# The views are timed on the same extraction as the sign-off: the final DEF,
# the kit's rules and its cut resistances, which the technology LEF leaves at
# zero. The ECO stage reads the same extraction of the repaired DEF
# (PARASITICS_DEF and PARASITICS_SPEF, relative to the build folder). Run by the open tool that the sign-off's extraction uses (see the
# tools notes); the flow's own extraction read up to 26 ps slower on a lookup
# input path of the release layout, and the timing models failed their check
# against the flat sign-off by that much.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings setup.tcl]
set build_dir $::env(FLOW_BUILD)
set def_file [file join $build_dir 6_final.def]
set spef_file [file join $build_dir views ptw.spef]
if {[info exists ::env(PARASITICS_DEF)]} { set def_file [file join $build_dir $::env(PARASITICS_DEF)] }
if {[info exists ::env(PARASITICS_SPEF)]} { set spef_file [file join $build_dir $::env(PARASITICS_SPEF)] }
file mkdir [file dirname $spef_file]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# Per cut, in ohms, as the platform's RC settings give them (V9 as V8).
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
