set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]

set hold_cell_limit 4200               ;# hold cells on the routed block, at most
# The bad case lowers the limit below the block's count.
if {[info exists ::env(HOLD_LIMIT)]} { set hold_cell_limit $::env(HOLD_LIMIT) }

proc give_up {message} {
  puts "FAIL report: $message"
  exit 2
}

# DESIGN
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} { give_up "CHECK_ODB is not set or missing" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_db $::env(CHECK_ODB)} message]} { give_up $message }
set block [[[ord::get_db] getChip] getBlock]

# CLASS OF A LOAD
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return "memory inputs" }
  if {![string match SDF* [$master getName]]} { return "logic inputs, ring registers and others" }
  if {[[$iterm getMTerm] getName] eq "SI"} { return "scan inputs" }
  set name [$inst getName]
  if {[string match *u_port.u_request* $name]} { return "lookup request registers" }
  if {[string match *u_read_link* $name] || [string match *u_maint_link* $name]} { return "read-link and maintenance-link registers" }
  if {[string match *u_ring* $name]} { return "logic inputs, ring registers and others" }
  return "data pins of registers inside the units"
}

# HOLD CELLS
# Hold repair names its cells hold*. A cell whose chain of hold cells reaches
# loads of several classes counts in the first of them in this order.
set order {
  "memory inputs" "scan inputs" "lookup request registers" "read-link and maintenance-link registers"
  "data pins of registers inside the units" "logic inputs, ring registers and others"
}
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set frontier [list $inst]
  set classes {}
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      set net [[$cell findITerm Y] getNet]
      if {$net eq "NULL" || $net eq ""} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match hold* [[$iterm getInst] getName]]} { lappend next [$iterm getInst]; continue }
        lappend classes [load_class $iterm]
      }
      if {[llength [$net getBTerms]]} { lappend classes "logic inputs, ring registers and others" }
    }
    set frontier $next
  }
  if {![llength $classes]} { give_up "hold cell [$inst getName] reaches no load" }
  dict incr counts [lindex $order [tcl::mathfunc::min {*}[lmap class $classes { lsearch -exact $order $class }]]]
}
if {!$total} { give_up "no hold cell in [file tail $::env(CHECK_ODB)]" }

# REPORT
puts "Hold cells in [file tail $::env(CHECK_ODB)] by what their path ends on"
foreach class $order {
  puts [format "  %-44s %6d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts [format "  %-44s %6d" all $total]

if {$total > $hold_cell_limit} {
  puts "FAIL hold_cells: $total in [file tail $::env(CHECK_ODB)], limit $hold_cell_limit"
  exit 1
}
puts "PASS hold_cells: $total in [file tail $::env(CHECK_ODB)], limit $hold_cell_limit"
