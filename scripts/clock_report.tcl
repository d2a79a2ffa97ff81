set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]

# Port budgets count from the mean register arrival of the port's clock, so
# the registers at the ports should sit close to it. On this kit sign-off
# allows them 30 ps from that mean.
set port_spread_limit 60
set port_offset_limit 30

proc give_up {message} {
  puts "FAIL report: $message"
  exit 2
}

# DESIGN
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} { give_up "CORNER must be slow or fast, not '$corner'" }
if {![info exists ::env(CHECK_DEF)]} { give_up "CHECK_DEF is not set" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
if {[catch {read_def $::env(CHECK_DEF)} message]} { give_up $message }
if {[catch {read_sdc [file join $script_dir .. constraints ptw_func.sdc]} message]} { give_up $message }
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} { give_up $message }
  set parasitics "parasitics from [file tail $::env(CHECK_SPEF)]"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
# The timing graph is built here, because pin properties do not build it
# after a SPEF is read.
with_output_to_variable worst { report_worst_slack -max }

# ARRIVALS
# Midway between the early and the late rising edge, as the port budgets
# take it. A pin that the clock does not reach has no arrival.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}
proc summary {values} {
  set count [llength $values]
  if {!$count} { return {0 {} {} {} {}} }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}
proc row {label values} {
  lassign [summary $values] count low mean high spread
  if {!$count} { return [format "  %-22s %6d" $label 0] }
  format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $spread
}

set failures {}

# MEMORY CLOCK PINS
set memory_rows {}
set memory_all {}
set memories {}
foreach master [list $range_macro $cache_macro] {
  set groups {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    dict set memories $name 1
    set group [expr {$master eq $cache_macro ? "walk cache" : [regexp {bank[^0-9]*([0-9]+)} $name -> bank] ? "bank $bank" : "other"}]
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {![llength $pins]} { lappend failures "memory $name has no clock pin" }
    foreach pin $pins {
      set time [arrival $pin]
      if {$time eq ""} { lappend failures "no arrival at [get_full_name $pin]"; continue }
      dict lappend groups $group $time
      lappend memory_all $time
    }
  }
  foreach group [lsort -dictionary [dict keys $groups]] { lappend memory_rows [row $group [dict get $groups $group]] }
}
if {![llength $memory_all]} { lappend failures "no memory clock pin has an arrival" }

# REGISTERS BY CLOCK
set register_arrival {}
set clock_rows {}
set clock_mean {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $memories [get_full_name [$pin instance]]]} continue
    set time [arrival $pin]
    if {$time eq ""} { incr missing; continue }
    lappend values $time
    dict set register_arrival [get_full_name [$pin instance]] $time
  }
  if {![llength $values]} { lappend failures "$name reaches no register" }
  if {$missing} { lappend failures "$name has no arrival at $missing register clock pins" }
  lappend clock_rows [row $name $values]
  if {[llength $values]} { dict set clock_mean $name [lindex [summary $values] 2] }
}

# PORT REGISTERS
# Registers that take an input port or drive an output port, found by
# tracing from the ports to the first timing endpoint or startpoint.
proc port_registers {patterns} {
  set found {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
  }
  return [dict keys $found]
}
set port_groups {
  {lookup ports} {lk*_req_* lk*_rsp_*}
  {read link} {rd_*}
  {maintenance link} {mnt_*}
}
set port_rows {}
set port_all {}
set unclocked {}
foreach {label patterns} $port_groups {
  set values {}
  foreach name [port_registers $patterns] {
    if {$name eq ""} continue
    if {[dict exists $register_arrival $name]} { lappend values [dict get $register_arrival $name] } else { lappend unclocked $name }
  }
  if {![llength $values]} { lappend failures "no register found behind the $label" }
  lappend port_rows [row $label $values]
  lappend port_all {*}$values
}

# REPORT
puts "Clock arrivals in [file tail $::env(CHECK_DEF)] at the $corner corner, $parasitics."
puts "Arrivals of the rising edge at clock pins, midway between early and late, in ps."
set header [format "  %-22s %6s %8s %8s %8s %8s" "" pins min mean max spread]
puts "\nRegisters by clock (spread is the skew)\n$header"
puts [join $clock_rows \n]
puts "\nMemory clock pins\n$header"
puts [join $memory_rows \n]
puts [row "all memories" $memory_all]
puts "\nPort registers\n$header"
puts [join $port_rows \n]
puts [row "all ports" $port_all]
if {[llength $port_all] && [dict exists $clock_mean clk]} {
  lassign [summary $port_all] count low mean high spread
  set reference [dict get $clock_mean clk]
  set offset [expr {max($high - $reference, $reference - $low)}]
  puts [format "  spread %.1f ps (limit %d, %s), farthest %.1f ps from the mean clk register arrival %.1f (limit %d, %s)" \
    $spread $port_spread_limit [expr {$spread <= $port_spread_limit ? "within" : "over"}] \
    $offset $reference $port_offset_limit [expr {$offset <= $port_offset_limit ? "within" : "over"}]]
}
if {[llength $unclocked]} { puts "  left out, not clocked registers: [lrange $unclocked 0 4]" }

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL report: $failure" }
  exit 1
}
puts "clock_report: formed"
