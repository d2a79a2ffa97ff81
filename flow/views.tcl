source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_db [file join $build_dir 6_final.odb]
source [file join $platform_dir setRC.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The timing view comes from the constraints without driving cells, since
# a driving cell's delay would be counted into every arc of the view.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc [file join $views_dir view_$corner.sdc]
set target [open $view_sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $text {}]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

write_timing_model -corner $corner -library_name ptw_$corner [file join $views_dir ptw_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 [file join $views_dir ptw.lef]
  write_verilog [file join $views_dir ptw.v]
  file copy -force [file join $build_dir 6_final.sdc] [file join $views_dir ptw.sdc]
  file copy -force [file join $build_dir 6_final.spef] [file join $views_dir ptw.spef]
}
