set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source [file join $flow_dir settings setup.tcl]

set_thread_count $::env(THREADS)

# HOOKS
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# A timing view is written with its corner alone loaded, since with
# several corners the fast view took the slow clock-to-output delays.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} { set corners [list $::env(FLOW_CORNER)] }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
}

# DESIGN
proc load_design {stage} {
  global build_dir
  if {$stage eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
  } else {
    read_db [file join $build_dir $stage.odb]
  }
  read_sdc $::env(FLOW_SDC)
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  run_hook after_load
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  write_verilog [file join $build_dir $stage.v]
}

# REPORTS
proc report_stage {stage} {
  global build_dir
  set report [file join $build_dir $stage.rpt]
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_design_area >> $report
  report_cell_usage >> $report

  set counts [dict create L 0 SL 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(S?L)$} [$master getName] -> flavour]} { dict incr counts $flavour }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  set channel [open $report a]
  puts $channel [format "Vt mix: %d LVT, %d SLVT of %d cells (%.1f%% SLVT)" [dict get $counts L] \
    [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
  close $channel
}

proc block {} { return [[[ord::get_db] getChip] getBlock] }
proc dbu {} { return [[block] getDbUnitsPerMicron] }
proc um {value} { return [expr {double($value) / [dbu]}] }
proc to_dbu {value} { return [expr {round($value * [dbu])}] }

# LANDING GATES
source [file join $flow_dir gates.tcl]
