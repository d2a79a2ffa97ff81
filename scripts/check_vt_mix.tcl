source [file join [file dirname [file normalize [info script]]] .. flow settings setup.tcl]

# The specification caps SLVT at 32% of the cells and leaves LVT free.
set slvt_limit 0.32

# DESIGN
# The RVT library is read as well, so that a cell of it is counted rather
# than refused by the reader.
set rvt_lefs [glob -nocomplain [file join $lef_dir asap7sc7p5t_28_R_1x_*.lef]]
read_lef $tech_lef
foreach lef [concat $cell_lefs $rvt_lefs $macro_lefs] { read_lef $lef }
if {![info exists ::env(CHECK_DEF)] || [catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL read: [expr {[info exists message] ? $message : "CHECK_DEF is not set"}]"
  exit 2
}
set block [[[ord::get_db] getChip] getBlock]

# COUNT BY FLAVOUR
# Fill, decap, taps and macros carry no logic and are left out.
set flavours {L LVT SL SLVT R RVT}
set counts [dict create LVT 0 SLVT 0 RVT 0]
set left_out [dict create macros 0 {fill and decap} 0 {taps and end caps} 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_SPACER" || $name in $fill_cells} {
    dict incr left_out {fill and decap}
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr left_out {taps and end caps}
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix]} {
    dict incr counts [dict get $flavours $suffix]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# REPORT
puts "Cells by threshold flavour in [file tail $::env(CHECK_DEF)]:"
dict for {flavour count} $counts {
  puts [format "  %-5s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts "Left out: [join [lmap {what count} $left_out { format "%d %s" $count $what }] {, }]"

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}
set share [expr {$total ? double([dict get $counts SLVT]) / $total : 1.0}]
verdict slvt_share [expr {$total > 0 && $share <= $slvt_limit}] \
  [format "%.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
verdict classified [expr {![llength $unknown]}] \
  "[llength $unknown] cells of no known flavour[expr {[llength $unknown] ? ": [lrange $unknown 0 4]" : ""}]"

if {$failures} {
  puts "check_vt_mix: $failures checks failed"
  exit 1
}
puts "check_vt_mix: all checks passed"
