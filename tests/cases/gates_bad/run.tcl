# Bad case of the flow's landing gates: with a pending list that holds only
# the global-route overflow row, the overflow gate passes its count and each
# of the router DRC, unrouted-net, supply and port-buffer gates fails on a
# bad count.
# Usage: tclsh run.tcl WORK_DIR
set work [lindex $argv 0]
file mkdir $work
set ::pending_file [file join $work pending]
set channel [open $::pending_file w]
puts $channel "route-overflow  overflow markers of the bad case"
close $channel
source [file join [file dirname [file normalize [info script]]] .. .. .. flow gates.tcl]

set failures 0
if {[catch {landing_overflow 20} message]} {
  puts "FAIL: the overflow gate refused a count that its row lists: $message"
  incr failures
} else {
  puts "passed as listed: 20 overflow markers"
}
foreach {gate count} {landing_router_drc 5 landing_unrouted 12 landing_supply 3 landing_ports 1} {
  if {[catch {$gate $count} message]} {
    puts "refused: $message"
  } else {
    puts "FAIL: $gate passed $count with only the overflow row listed"
    incr failures
  }
  if {[catch {$gate 0} message]} {
    puts "FAIL: $gate refused a count of 0: $message"
    incr failures
  }
}
if {[catch {landing_router_drc "5 markers"}]} {
  puts "refused: a count that is not a number"
} else {
  puts "FAIL: a count that is not a number passed"
  incr failures
}
if {$failures} { puts "gates bad case: $failures failures"; exit 1 }
puts "gates bad case: each gate fails on a fault that its own row does not list"
