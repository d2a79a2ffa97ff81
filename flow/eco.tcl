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
# the registers that feed it, which pays the memories' 50 ps hold time, and
# the read data gets the same time on top.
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
