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

# Each memory hangs on the tree above the leaf net of the nearest register
# on its clock. The levels given put the memory's edge ahead of the
# registers that feed it, which pays the memories' long hold time.
proc attach_macro_clocks {detached levels_up} {
  set leaves {}
  foreach sink [[block] getInsts] {
    set master [$sink getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock_pin [$sink findITerm CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set box [$clock_pin getBBox]
    lappend leaves [list $net [list [$box xCenter] [$box yCenter]]]
  }
  set roots {}
  foreach entry $detached {
    lassign $entry inst root
    set pin_box [[$inst findITerm clk] getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net center
      set key "[$net getName] $root"
      if {![dict exists $roots $key]} { dict set roots $key [hangs_on $net $root] }
      if {![dict get $roots $key]} continue
      lassign $center sx sy
      set distance [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} { error "no register leaf of $root for [$inst getName]" }
    for {set level 0} {$level < $levels_up && [$best getName] ne $root} {incr level} {
      set driver [tree_driver $best]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set best [[$driver findITerm A] getNet]
    }
    [$inst findITerm clk] connect $best
  }
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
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
