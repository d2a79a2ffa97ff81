# MACRO CLOCK PINS
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    lappend detached [list $inst [$net getName]]
    $pin disconnect
  }
  return $detached
}

# Each memory hangs on the clock net of the nearest clock gate, ahead of
# the gate and the branch behind it. Its edge then comes before that of
# the registers that feed it, which pays the memories' 55 ps hold time, and
# the read data gets the same time on top.
# Each memory has a buffer of its own beside the driver of that net. A
# memory's clock pin takes 25 fF, and hung on the net itself two of them
# took its slew to 113 ps at the slow corner: every branch below such a
# net, balanced by the tree builder without them, then came up to 70 ps
# late, and with it three read-link port registers.
proc attach_macro_clocks {detached} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set box [$pin getBBox]
    lappend gates [list $net [$box xCenter] [$box yCenter]]
  }
  set roots {}
  foreach entry $detached {
    lassign $entry inst root
    set pin_box [[$inst findITerm clk] getBBox]
    set best ""
    set best_distance inf
    foreach gate $gates {
      lassign $gate net gx gy
      set key "[$net getName] $root"
      if {![dict exists $roots $key]} { dict set roots $key [hangs_on $net $root] }
      if {![dict get $roots $key]} continue
      set distance [expr {abs($gx - [$pin_box xCenter]) + abs($gy - [$pin_box yCenter])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} { error "no clock gate on $root near [$inst getName]" }
    [$inst findITerm clk] connect $best
    set driver [[clock_driver $best] getInst]
    lassign [$driver getLocation] dx dy
    insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins "[timer_name $inst]/clk"] \
      -location [list [um $dx] [um $dy]] -buffer_name macro_clkbuf -net_name macro_clknet
    [[$inst findITerm clk] getNet] setSigType CLOCK
  }
}

proc hangs_on {net root} {
  while {1} {
    if {[$net getName] eq $root} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL" || $input eq ""} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL" || $net eq ""} { return 0 }
  }
}

# REPAIR ROUND ON A ROUTED DATABASE
proc routed_repair_round {setup_margin hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route
}

# ROUTED DATABASE CHECKS
# The global router writes its report only when overflow is left.
proc count_markers {report {missing_means ""}} {
  if {![file exists $report]} {
    if {$missing_means eq ""} { error "no report $report" }
    puts "No report $report: $missing_means"
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc unrouted_nets {} {
  set open {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} { lappend open [$net getName] }
  }
  return $open
}

proc unpowered_instances {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} { lappend open [$inst getName]; break }
    }
  }
  return $open
}

proc illegal_macros {} {
  set core [[block] getCoreArea]
  set boxes {}
  set bad {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad [$inst getName]
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend bad [$inst getName] }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $bad
}

# CLOCK ARRIVALS
# The timer names instances without the database's escapes.
proc timer_name {inst} { string map {\\ {}} [$inst getName] }

# Midway between the early and the late rising edge, as the port budgets
# take it, or with ::arrival_edge at late the slow corner's late edge alone.
set ::arrival_edge mid
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  if {$::arrival_edge eq "late"} { return $late }
  expr {($early + $late) / 2.0}
}

# Mean register arrival by clock, memories left out, and each register's
# clock and arrival.
proc register_arrivals {} {
  set means {}
  set registers {}
  foreach clock [all_clocks] {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in [list $::range_macro $::cache_macro]} continue
      set time [clock_arrival $pin]
      if {$time eq ""} continue
      lappend values $time
      dict set registers [get_full_name [$pin instance]] [list [get_name $clock] $time]
    }
    if {[llength $values]} { dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
  }
  return [list $means $registers]
}

# PORT REGISTER CLOCKS
# The port budgets count from the mean register arrival, so the registers at
# the ports must sit near it. The tree builder knows nothing of ports, and
# the registers behind the lookup and link port gates came out up to 50 ps
# late, which the inputs then paid in hold cells. Each clock gate that
# drives port registers, and each port register on no gate, is moved up its
# tree until its registers lie near the mean.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {[string match scan_* $name] || [string match *rst_n $name] || [llength [get_clocks -quiet $name]]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
  }
  set found {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
  return [dict keys $found]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock gate above a register, through buffers only.
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [clock_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return $cell }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Nets up the tree from a clock pin, each with the arrival at its driver.
proc nets_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set time [clock_arrival [get_pins "[$cell getName]/Y"]]
    if {$time eq ""} break
    lappend chain [list $net $time]
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# The worst clock slew at the loads of a net, at the slow corner.
proc net_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[timer_name $inst]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Arrival at each other load of a net, taken at a clock buffer's output so
# that a slower input edge counts too.
proc load_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set pin [get_pins "[$inst getName]/Y"]
    } else {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    lappend arrivals [list $pin [clock_arrival $pin]]
  }
  return $arrivals
}

proc largest_shift {before} {
  set largest 0.0
  foreach entry $before {
    lassign $entry pin time
    if {$time eq ""} continue
    set now [clock_arrival $pin]
    if {$now eq ""} continue
    set largest [expr {max($largest, abs($now - $time))}]
  }
  return $largest
}

# Moves a gate's clock pin onto a net and keeps it there if its registers
# stay above the lowest offset, the net's slew stays under the limit and no
# other load of the net moves by more than the allowed shift. Gives the new
# offset, or "" after putting the pin back.
proc try_clock_move {pin net pins mean lowest limits} {
  lassign $limits slew_limit shift_limit
  set home [$pin getNet]
  set before [load_arrivals $net]
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
  set offset [group_offset $pins $mean]
  if {$offset >= $lowest && [net_clock_slew $net] <= $slew_limit && [largest_shift $before] <= $shift_limit} {
    return $offset
  }
  $pin disconnect
  $pin connect $home
  estimate_parasitics -placement
  return ""
}

proc group_offset {pins mean} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin] - $mean}] }
  expr {$sum / [llength $pins]}
}

# Each step up is measured on new estimates rather than foretold, since the
# wire from the higher net to the gate is not known before it is made.
# A move that takes the new net's slew over the limit is undone: the 14
# lookup valid and ready registers that an earlier version moved one by one
# onto a single far leaf net broke sign-off's clock slew limit there. So is
# one that shifts the net's other loads: two lookup gates hung on a trunk
# net delayed the branches below it and took the hold cells from 6,600 to
# 10,200 after the tree.
# Offsets are read on the slow corner's late edges. Port skew grows with
# the tree's delay, so the slow corner binds, and midpoints over the fast
# and the slow corner had read about 0.6 of the routed slow corner's
# offsets: a gate moved to -23.6 ps by midpoints came out 44.6 ps early.
proc balance_port_clocks {target lowest tolerance limits} {
  set ::arrival_edge late
  lassign [register_arrivals] means registers
  set clocks {}
  set groups {}
  foreach name [port_registers] {
    if {![dict exists $registers $name]} continue
    set inst [[block] findInst $name]
    set gate [gate_above $inst]
    # A register on no gate moves on its own.
    if {$gate eq ""} { set gate $inst }
    dict set clocks [$gate getName] [lindex [dict get $registers $name] 0]
    dict lappend groups [$gate getName] [get_pins "[$inst getName]/CLK"]
  }
  set moved 0
  set left {}
  dict for {name pins} $groups {
    set mean [dict get $means [dict get $clocks $name]]
    set gate [[block] findInst $name]
    set pin [$gate findITerm CLK]
    set chain [nets_above $pin]
    set start [group_offset $pins $mean]
    set offset $start
    set level 0
    while {$offset > $target + $tolerance && $level + 1 < [llength $chain]} {
      set next [try_clock_move $pin [lindex $chain $level+1 0] $pins $mean $lowest $limits]
      if {$next eq ""} break
      incr level
      set offset $next
    }
    if {$offset > $target + $tolerance} {
      set offset [move_to_nearby_net $gate $pins $mean $offset $target $tolerance $lowest $limits]
    }
    set late [expr {$offset > $target + $tolerance}]
    set early [expr {$offset < $lowest}]
    if {$late || $early} {
      lappend left [format "%s (%d registers, %+.1f ps)" $name [llength $pins] $offset]
    }
    if {$offset == $start} continue
    incr moved
    puts [format "Clocks: %s %d port registers from %+.1f to %+.1f ps, now on %s" $name \
            [llength $pins] $start $offset [[$pin getNet] getName]]
  }
  puts "Clocks: $moved port register gates and ungated port registers moved up their tree"
  # What no move brought within the window is reported, for sign-off's
  # port skew check to judge on the routed block.
  puts "Clocks: [llength $left] port register groups left outside $lowest to [expr {$target + $tolerance}] ps"
  foreach entry $left { puts "Clocks: left $entry" }
  set ::arrival_edge mid
}

# Where one buffer up is too far, the gate moves to the nearest ungated net
# of its tree whose driver comes early enough by as much as it must gain.
proc ungated_clock_nets {clock} {
  set nets {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} continue
    if {[gate_above_net [[$inst findITerm A] getNet]] ne ""} continue
    set pin [get_pins "[$inst getName]/Y"]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    lassign [$inst getLocation] x y
    lappend nets [list $net $time $x $y]
  }
  return $nets
}

proc gate_above_net {net} {
  while {$net ne "NULL" && $net ne ""} {
    set driver [clock_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc move_to_nearby_net {gate pins mean offset target tolerance lowest limits} {
  set pin [$gate findITerm CLK]
  set home [$pin getNet]
  set here [clock_arrival [get_pins "[$gate getName]/CLK"]]
  set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
  set wanted [expr {$here - ($offset - $target)}]
  lassign [$gate getLocation] gx gy
  set candidates {}
  foreach entry [ungated_clock_nets $clock] {
    lassign $entry net time x y
    if {$net eq $home || $time > $wanted || $time < $wanted - 20} continue
    lappend candidates [list $net [expr {abs($x - $gx) + abs($y - $gy)}]]
  }
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
    set next [try_clock_move $pin [lindex $candidate 0] $pins $mean $lowest $limits]
    if {$next eq ""} continue
    if {$next <= $target + $tolerance} { return $next }
    $pin disconnect
    $pin connect $home
    estimate_parasitics -placement
  }
  return $offset
}
