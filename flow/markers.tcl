# NETS OF THE ROUTER'S MARKERS
proc marker_nets {report} {
  set channel [open $report]
  set names {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set names [string map {\\ {}} $name] 1 }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

# The nets of every marker lose their wires and are routed again around
# the wires that stand.
proc reroute_marked_nets {report} {
  set nets [marker_nets $report]
  puts "Reroute: [llength $nets] nets of the router's markers"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -droute_end_iter $::route_iterations -output_drc $::drc_report
  run_hook after_detailed_route
}
