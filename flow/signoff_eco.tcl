# ECO ON THE ROUTED DATABASE
# Two faults that the flow's own extraction and repairs leave for the
# sign-off to find, mended on the repaired database:
# - a port that meets logic with no buffer between, where a timing repair
#   merged the port's buffer into a gate: a port buffer goes back in front
#   of that logic;
# - hold at the fast corner on the sign-off's kind of extraction of the
#   repaired DEF (5_2_eco_in.spef, written by view_parasitics.tcl): each
#   register input under the margin gets a delay cell.
# The changed cells are placed and their nets routed on the routed database.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings route.tcl]
source [file join $flow_dir settings eco.tcl]
source [file join $flow_dir eco.tcl]

load_design 5_1_repair
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set ::drc_report [file join $build_dir 5_2_eco_drc.rpt]
file delete $::drc_report

set spef [file join $build_dir 5_2_eco_in.spef]
if {![file exists $spef]} { error "no extraction $spef" }
foreach corner {slow fast} { read_spef -corner $corner $spef }

proc buffer_like {master} { regexp {^(BUF|INV|HB)} [$master getName] }

# Loads of input ports, and drivers of output ports, that are not buffers.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[buffer_like [[$iterm getInst] getMaster]]} continue
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      if {$input != [$iterm isInputSignal]} continue
      lappend pins "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    if {[llength $pins]} { lappend found [$bterm getName] [$bterm getIoType] $pins }
  }
  return $found
}

proc endpoint_slack {pin kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $pin]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc instance_location {name} {
  set inst [[block] findInst $name]
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}

# Route session: a hook may open its own; else incremental global routing.
set ::eco_session 0
run_hook eco_begin
if {!$::eco_session} { global_route -start_incremental }

# PORT BUFFERS
set port_fixes 0
foreach {port direction pins} [unbuffered_ports] {
  if {$direction ne "INPUT"} { error "output $port is driven by [join $pins], not by a buffer" }
  set name eco_port_$port_fixes
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $pins] -buffer_name $name -net_name ${name}_net
  puts "ECO port buffer: $port into [join $pins], $name"
  incr port_fixes
}

# HOLD ON THE SIGN-OFF'S EXTRACTION
set hold_fixes 0
set left {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -slack_max $eco_hold_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend endpoints [get_full_name $pin] [get_property $path slack]
}
foreach {pin hold} $endpoints {
  set setup [endpoint_slack $pin max slow]
  if {$setup eq "" || $setup < $eco_setup_reserve} {
    lappend left [format "%s (hold %.1f, setup %s)" $pin $hold $setup]
    continue
  }
  set name hold_eco$hold_fixes
  set register [file dirname $pin]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
    -location [instance_location $register]
  puts [format "ECO hold cell: %s, hold %.1f ps at fast, setup %.1f ps at slow, %s" $pin $hold $setup $name]
  incr hold_fixes
}
puts "ECO: $port_fixes port buffers, $hold_fixes hold cells"
foreach item $left { puts "ECO left, too little setup slack: $item" }

# PLACE AND ROUTE THE CHANGES
set ::eco_routed 0
run_hook eco_route
if {!$::eco_routed} {
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::drc_report
}
filler_placement $fill_cells
global_connect
check_placement

# GATES
landing_router_drc [count_markers $::drc_report]
landing_unrouted [llength [unrouted_nets]]
landing_supply [llength [unpowered_instances]]
landing_ports [expr {[llength [unbuffered_ports]] / 3}]

save_stage 5_2_eco
