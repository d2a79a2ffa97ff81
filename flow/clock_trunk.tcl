# CLOCK TRUNK
# Every clk register sits the same number of stages below the port: an
# entry buffer, the levels of the quarter tree down to a tap, and its clock
# gate or, on no gate, a gate buffer.

proc pin_name {iterm} {
  return "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Splits {pin x y} items at the median of their wider side until no group
# holds more than size items or spans more than span um, so groups stay
# compact and within a factor of two in count.
proc bisect {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

# A point just outside the macro edge that carries the pin.
proc outside_pin {iterm gap} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [um [$pin xCenter]]
  set y [um [$pin yCenter]]
  set sides [list \
    [list [expr {$x - [um [$macro xMin]]}] [expr {[um [$macro xMin]] - $gap}] $y] \
    [list [expr {[um [$macro xMax]] - $x}] [expr {[um [$macro xMax]] + $gap}] $y] \
    [list [expr {$y - [um [$macro yMin]]}] $x [expr {[um [$macro yMin]] - $gap}]] \
    [list [expr {[um [$macro yMax]] - $y}] $x [expr {[um [$macro yMax]] + $gap}]]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Inserts a buffer ahead of the given pins, which must share one net, and
# returns its input pin as an item at its location.
proc drive_pins {master items name {location ""}} {
  if {$location eq ""} { set location [centroid $items] }
  set pins [get_pins [lmap item $items { pin_name [lindex $item 0] }]]
  insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  set driver [[clock_driver [[lindex $items 0 0] getNet]] getInst]
  [[$driver findITerm Y] getNet] setSigType CLOCK
  return [list [$driver findITerm A] {*}$location]
}

# FLOORPLAN BY QUERY
# Bank channels are the gaps between the bank memories' columns.
proc bank_channels {bank_macro min_channel} {
  set columns {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
  }
  set channels {}
  set reach -inf
  foreach column [lsort -real -index 0 -unique $columns] {
    lassign $column left right
    if {$reach > -inf && $left - $reach >= $min_channel} { lappend channels [expr {($reach + $left) / 2.0}] }
    set reach [expr {max($reach, $right)}]
  }
  return $channels
}

# SINKS
# The clk loads by kind: clock gates, registers on no gate and memories.
proc trunk_sinks {root_net} {
  set gates {}
  set registers {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [list $iterm {*}[iterm_location $iterm]]
    } elseif {[$master isSequential]} {
      lappend registers [list $iterm {*}[iterm_location $iterm]]
    } else {
      error "clock trunk: unexpected load [pin_name $iterm] on [$root_net getName]"
    }
  }
  return [list $gates $registers]
}

proc nearest {points x y} {
  set best ""
  set best_distance inf
  foreach point $points {
    lassign $point key px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# GATE COPIES
# A gate whose registers lie far apart gets a copy for each compact group of
# them, with the same enable and test inputs. One gate net across the die
# would need a tree of its own below the gate, and the gates' trees would
# then differ in depth.
proc copy_gates {gates size span} {
  set copies {}
  foreach gate $gates {
    set inst [[lindex $gate 0] getInst]
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads [list $iterm {*}[iterm_location $iterm]]
    }
    set groups [bisect $loads $size $span]
    place_at $inst [centroid [lindex $groups 0]]
    set pin [$inst findITerm CLK]
    lappend copies [list $pin {*}[iterm_location $pin]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create [block] [$inst getMaster] "[$inst getName]_copy$index"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set net [odb::dbNet_create [block] "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      place_at $copy [centroid $group]
      set pin [$copy findITerm CLK]
      lappend copies [list $pin {*}[iterm_location $pin]]
    }
  }
  puts "Clock trunk: [llength $gates] gates, [expr {[llength $copies] - [llength $gates]}] copies"
  return $copies
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# REGISTERS ON NO GATE
# They get a gate buffer for each compact group, in a gate's place.
proc buffer_ungated {registers} {
  set buffers {}
  foreach group [bisect $registers $::trunk_leaf_size $::trunk_leaf_span] {
    lappend buffers [drive_pins $::trunk_gate_buffer $group clkgate]
  }
  puts "Clock trunk: [llength $registers] registers on no gate under [llength $buffers] gate buffers"
  return $buffers
}

# Each gate is sized for the registers it drives and the wire to them,
# counted as registers of 2 um each.
proc size_gates {gates} {
  foreach gate $gates {
    set inst [[lindex $gate 0] getInst]
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [list $iterm {*}[iterm_location $iterm]] }
    }
    lappend loads [list "" {*}[iterm_location [$inst findITerm GCLK]]]
    set xs [lmap item $loads { lindex $item 1 }]
    set ys [lmap item $loads { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weight [expr {[llength $loads] - 1 + $span / 2.0}]
    foreach {limit master} $::trunk_gate_sizes {
      if {$weight <= $limit} break
    }
    # Gates are under dont_use for the repair steps, not for this.
    if {[[$inst getMaster] getName] ne $master} {
      suppress_message LPN 157
      replace_cell [timer_name $inst] $master
      unsuppress_message LPN 157
    }
  }
}

# Halves a group at the median of its wider side, twice.
proc quarters {items} {
  set parts {}
  foreach half [halves $items] {
    lappend parts {*}[halves $half]
  }
  return [lmap part $parts { if {[llength $part]} { set part } else { continue } }]
}

proc halves {items} {
  if {[llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# A tree of quarters: every sink sits below the same number of buffers,
# each placed amid the sinks below it, so the wire to its loads halves at
# every level. Level 0 drives the gates.
proc quarter_tree {items level} {
  set master [lindex $::trunk_level_buffers $level]
  if {$level == 0} {
    set input [drive_pins $master $items clktap]
    dict lappend ::trunk_levels 0 $input
    return $input
  }
  set inputs {}
  foreach part [quarters $items] {
    lappend inputs [quarter_tree $part [expr {$level - 1}]]
  }
  set input [drive_pins $master $inputs clktrunk$level]
  dict lappend ::trunk_levels $level $input
  return $input
}

# A quarter can straddle a memory column, and its tap, placed amid its
# gates, then stands far from some of them. A gate farther from its tap
# than the reach (um) goes onto the nearest tap that stands at most half
# as far and drives fewer gates than the tap size; every gate stays at the
# same depth, since all taps are one level. A full-size tap that took more
# gates was late, and its gates then set the routed balance's target for
# every other.
proc nearest_taps {reach most} {
  set taps {}
  foreach input [dict get $::trunk_levels 0] {
    set output [[[lindex $input 0] getInst] findITerm Y]
    set net [$output getNet]
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    dict set taps [$net getName] [list $net {*}[lrange $input 1 2] $count]
  }
  set moved 0
  dict for {name tap} $taps {
    lassign $tap net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_location $iterm] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance [expr {$distance / 2.0}]
      dict for {other entry} $taps {
        lassign $entry - ox oy count
        set d [expr {abs($gx - $ox) + abs($gy - $oy)}]
        if {$other ne $name && $count < $most && $d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq ""} continue
      lassign [dict get $taps $best] target
      $iterm disconnect
      $iterm connect $target
      dict set taps $best [lreplace [dict get $taps $best] 3 3 [expr {[lindex [dict get $taps $best] 3] + 1}]]
      dict set taps $name [lreplace [dict get $taps $name] 3 3 [expr {[lindex [dict get $taps $name] 3] - 1}]]
      incr moved
    }
  }
  # A tap left with no gate goes.
  set removed 0
  set kept {}
  foreach input [dict get $::trunk_levels 0] {
    set inst [[lindex $input 0] getInst]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
      lappend kept $input
      continue
    }
    [lindex $input 0] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  dict set ::trunk_levels 0 $kept
  puts "Clock trunk: $moved gates more than $reach um from their tap onto a nearer one, $removed taps left with none removed"
  return $moved
}

# TRUNK
proc build_clock_trunk {root_net memories} {
  lassign [trunk_sinks $root_net] gates registers
  set gates [copy_gates $gates $::trunk_leaf_size $::trunk_leaf_span]
  size_gates $gates
  set sinks [concat $gates [buffer_ungated $registers]]

  # Levels enough that no tap drives more than its share of gates.
  set levels 0
  while {[llength $sinks] > $::trunk_tap_size * (4 ** $levels)} { incr levels }
  set ::trunk_levels {}
  set top [quarter_tree $sinks $levels]
  nearest_taps $::trunk_tap_reach $::trunk_tap_size

  # Memories hang on the nets two levels above the taps, each on a buffer
  # of its own just outside the memory's edge at its clock pin, since 25 fF
  # at the end of a long wire would make the memory late.
  set hangers {}
  foreach input [dict get $::trunk_levels $::macro_clock_level] {
    set net [[[[lindex $input 0] getInst] findITerm Y] getNet]
    lappend hangers [list [$net getName] {*}[lrange $input 1 2]]
  }
  foreach inst $memories {
    set pin [$inst findITerm clk]
    set location [outside_pin $pin $::macro_clock_buffer_gap]
    $pin connect [[block] findNet [nearest $hangers {*}$location]]
    drive_pins $::trunk_memory_buffer [list [list $pin {*}$location]] clkmem $location
  }

  # The port's wire to the top of the trunk starts at a buffer at the foot
  # of the channel nearest the port, since the memories fill the edge there.
  set channels [bank_channels $::range_macro $::trunk_min_channel]
  set south_edge [um [[[block] getCoreArea] yMin]]
  set port [lindex [[[block] findBTerm clk] getBPins] 0]
  set port_x [um [[$port getBBox] xCenter]]
  set entry_x [lindex [lsort -real -command [list closer_to $port_x] $channels] 0]
  drive_pins $::trunk_entry_buffer [list $top] clkentry [list $entry_x [expr {$south_edge + 1.0}]]
  puts "Clock trunk: [llength $sinks] gates and gate buffers under $levels levels of quarters,\
    [llength [dict get $::trunk_levels 0]] taps, [llength $memories] memories on level $::macro_clock_level"
}

# WIDE TRUNK WIRES
# The nets from the entry down to the given level carry the trunk across
# the die; a non-default rule routes them wide, which cuts their
# resistance by the width's ratio where the narrow wires spent a quarter
# of the insertion delay.
proc widen_trunk_wires {rule widths spacings lowest} {
  create_ndr -name $rule -width $widths -spacing $spacings
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match clkentry* $name]
        && !([regexp {^clktrunk(\d)\d*$} $name -> level] && $level >= $lowest)} continue
    assign_ndr -ndr $rule -net [[[$inst findITerm Y] getNet] getName]
    incr count
  }
  puts "Clock trunk: $count nets on the wide rule $rule"
  return $count
}

proc closer_to {target a b} {
  expr {abs($a - $target) < abs($b - $target) ? -1 : 1}
}

# BALANCE
# Sizing steps bring the registers below each trunk level, then below each
# gate, to a common target, read on the slow corner's late edges on
# estimates. Levels above the balanced ones keep their full size: slowed
# there, a long trunk net's slew grew and routing read it later still.
# The target sits high in the spread of the gates' means, since
# the far corners of the die are late at full size and only the near ones
# can be slowed.
proc gate_registers {} {
  set groups {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match clkgate* [$inst getName]]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend pins [get_pins [pin_name $iterm]] }
    }
    dict set groups [$inst getName] $pins
  }
  return $groups
}

# The gates below each trunk buffer, by level, taps at level 0.
proc trunk_gates {} {
  set below {}
  dict for {level inputs} $::trunk_levels {
    foreach input $inputs {
      set inst [[lindex $input 0] getInst]
      dict set below $level [$inst getName] [gates_below $inst]
    }
  }
  return $below
}

proc gates_below {inst} {
  set gates {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clktap* [$load getName]] || [string match clktrunk* [$load getName]]} {
      lappend gates {*}[gates_below $load]
    } elseif {[string match ICG* [[$load getMaster] getName]] || [string match clkgate* [$load getName]]} {
      lappend gates [$load getName]
    }
  }
  return $gates
}

# Gates whose registers take an input port aim early by the input offset,
# since the inputs' hold is budgeted from the mean, and those that drive an
# output port by the output offset, since routing moved such gates by up to
# 20 ps from the estimates.
proc gate_targets {groups} {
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
  set offsets {}
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set offsets [get_full_name $cell] $::trunk_output_port_offset
  }
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set offsets [get_full_name $cell] $::trunk_input_port_offset
  }
  set targets {}
  dict for {gate pins} $groups {
    set offset 0.0
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $offsets $name]} { set offset [expr {min($offset, [dict get $offsets $name])}] }
    }
    dict set targets $gate $offset
  }
  return $targets
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_means {groups} {
  set means {}
  dict for {name pins} $groups {
    set times {}
    foreach pin $pins { lappend times [get_property $pin arrival_max_rise] }
    dict set means $name [mean_of $times]
  }
  return $means
}

# One step along the cell's ladder, or none at either end. A cell never
# steps back, since neighbours on one net pulled each other to and fro.
proc step_cell {inst direction} {
  set name [$inst getName]
  if {[dict exists $::trunk_steps $name] && [dict get $::trunk_steps $name] != $direction} { return 0 }
  dict set ::trunk_steps $name $direction
  set master [[$inst getMaster] getName]
  foreach ladder $::trunk_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index < 0} continue
    set next [lindex $ladder [expr {$index + $direction}]]
    if {$next eq "" || $index + $direction < 0} { return 0 }
    suppress_message LPN 157
    replace_cell [timer_name $inst] $next
    unsuppress_message LPN 157
    return 1
  }
  return 0
}

proc balance_trunk {rounds tolerance top} {
  set ::trunk_steps {}
  set groups [gate_registers]
  set offsets [gate_targets $groups]
  set below [trunk_gates]
  set levels [lsort -integer -decreasing [dict keys $below]]
  set levels [lmap level $levels { if {$level > $top} continue; set level }]
  foreach level [concat $levels gate] {
    for {set round 0} {$round < $rounds} {incr round} {
      estimate_parasitics -placement
      set means [group_means $groups]
      # The target is set once a level, or slowed cells would raise it.
      if {$round == 0} {
        set sorted [lsort -real [dict values $means]]
        set target [lindex $sorted [expr {int([llength $sorted] * $::trunk_balance_quantile)}]]
      }
      set errors {}
      dict for {gate mean} $means {
        dict set errors $gate [expr {$mean - $target - [dict get $offsets $gate]}]
      }
      set steps 0
      if {$level eq "gate"} {
        set cells $errors
      } else {
        set cells {}
        dict for {name gates} [dict get $below $level] {
          dict set cells $name [mean_of [lmap gate $gates { dict get $errors $gate }]]
        }
      }
      dict for {name error} $cells {
        if {abs($error) > $tolerance} {
          incr steps [step_cell [[block] findInst $name] [expr {$error > 0 ? 1 : -1}]]
        }
      }
      set spread [lsort -real [dict values $errors]]
      puts [format "Clock trunk: level %s round %d, gates %+.1f to %+.1f ps from their targets at %.1f, %d cells resized" \
        $level $round [lindex $spread 0] [lindex $spread end] $target $steps]
      if {$steps == 0} break
    }
  }
}

# BALANCE ON THE ROUTED BLOCK
# Routing moves the trunk's groups against the estimates on which the tree
# stage balanced them, by up to 27 ps. Here the trunk levels below the
# top, the taps and then the gates are sized again on the routed block's
# extraction, each round routed and extracted anew.
proc trunk_built {} {
  foreach inst [[block] getInsts] {
    if {[string match clkentry* [$inst getName]]} { return 1 }
  }
  return 0
}

# The trunk buffers by level, taps at 0. Their names carry a counter after
# the level's digit.
proc routed_trunk_levels {} {
  set levels {}
  foreach inst [[block] getInsts] {
    if {[regexp {^clktrunk(\d)\d*$} [$inst getName] -> level]} {
      dict lappend levels $level [list [$inst findITerm A] 0 0]
    } elseif {[regexp {^clktap\d*$} [$inst getName]]} {
      dict lappend levels 0 [list [$inst findITerm A] 0 0]
    }
  }
  return $levels
}

# The extraction reaches the timer only through a SPEF file.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}

proc balance_routed_trunk {levels rounds tolerance spef} {
  set ::trunk_steps {}
  set ::trunk_ladders [lreplace $::trunk_ladders 0 0 [concat $::routed_balance_slower [lindex $::trunk_ladders 0]]]
  set ::trunk_levels [routed_trunk_levels]
  set groups [gate_registers]
  set offsets [gate_targets $groups]
  set below [trunk_gates]
  set target ""
  foreach level $levels {
    for {set round 0} {$round < $rounds} {incr round} {
      read_routed_parasitics $spef
      set means [group_means $groups]
      if {$target eq ""} {
        set sorted [lsort -real [dict values $means]]
        set target [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $::routed_balance_quantile))}]]
        puts "Clock trunk, routed: gate means at quantiles 0.5 to 0.95: [lmap q {0.5 0.6 0.7 0.75 0.8 0.85 0.9 0.95} {
          format %.1f [lindex $sorted [expr {int([llength $sorted] * $q)}]] }]"
      }
      set errors {}
      dict for {gate mean} $means {
        dict set errors $gate [expr {$mean - $target - [dict get $offsets $gate]}]
      }
      if {$level eq "gate"} {
        set cells $errors
      } else {
        set cells {}
        dict for {name gates} [dict get $below $level] {
          dict set cells $name [mean_of [lmap gate $gates { dict get $errors $gate }]]
        }
      }
      global_route -start_incremental
      set steps [limit_trunk_slews]
      dict for {name error} $cells {
        # A step moves a cell by about 6 ps; up to three are taken at once.
        set count [expr {min(3, int(ceil((abs($error) - $tolerance) / 6.0)))}]
        set inst [[block] findInst $name]
        for {set step 0} {$step < $count} {incr step} {
          if {$error < 0 && ![slower_keeps_slew $inst]} break
          if {![step_cell $inst [expr {$error > 0 ? 1 : -1}]]} break
          incr steps
        }
        # A cell that can go no slower, at the foot of its ladder or at the
        # slew limit, gets delay buffers ahead of its input.
        if {$error < 0 && $step < $count && $level ne "gate"} {
          incr steps [delay_input $inst [expr {min(2, int((-$error - $tolerance) / $::routed_delay_step))}]]
        }
      }
      set spread [lsort -real [dict values $errors]]
      set count [llength $spread]
      puts [format "Clock trunk, routed: level %s round %d, gates %+.1f (10%% %+.1f, 90%% %+.1f) to %+.1f ps from their targets at %.1f, %d cells resized" \
        $level $round [lindex $spread 0] [lindex $spread [expr {$count / 10}]] [lindex $spread [expr {$count * 9 / 10}]] \
        [lindex $spread end] $target $steps]
      detailed_placement
      global_route -end_incremental
      detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::drc_report
      if {$steps == 0} break
    }
  }
  for {set round 0} {$round < 2 * $rounds} {incr round} {
    read_routed_parasitics $spef
    global_route -start_incremental
    set steps [limit_trunk_slews]
    if {$steps} {
      detailed_placement
      global_route -end_incremental
      detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::drc_report
    } else {
      global_route -end_incremental
      break
    }
  }
  set spread [lsort -real [lmap {gate mean} [group_means $groups] { expr {$mean - $target - [dict get $offsets $gate]} }]]
  puts [format "Clock trunk, routed: gates %+.1f to %+.1f ps from their targets" [lindex $spread 0] [lindex $spread end]]
  lift_port_gates $groups $spef
}

# Puts count delay buffers in a chain ahead of a trunk cell's input, beside
# it; gives the number put in.
proc delay_input {inst count} {
  lassign [iterm_location [$inst findITerm A]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::routed_delay_buffer -load_pins [get_pins [timer_name $inst]/A] \
      -location [list $x [expr {$y + 0.27 * ($index + 1)}]] -buffer_name clkdelay -net_name clkdelay_net
    [[[[clock_driver [[$inst findITerm A] getNet]] getInst] findITerm Y] getNet] setSigType CLOCK
  }
  return $count
}

# The worst clock slew at the loads of a trunk cell's output.
proc output_slew {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set slew 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [get_property [get_pins [pin_name $iterm]] slew_max_rise]
    if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
  }
  return $slew
}

# A cell's drive, from the number in its name (BUFx12f 12, ICGx3 3).
proc drive_of {master} {
  if {![regexp {x(p?)([0-9]+)} $master -> fraction number]} { return 1.0 }
  expr {$fraction eq "p" ? 0.5 : double($number)}
}

# Whether a step down the ladder is foreseen to keep the slew at the cell's
# loads under the limit, the slew taken to grow as the drive falls.
proc slower_keeps_slew {inst} {
  set master [[$inst getMaster] getName]
  foreach ladder $::trunk_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index < 1} continue
    set ratio [expr {[drive_of $master] / [drive_of [lindex $ladder [expr {$index - 1}]]]}]
    return [expr {[output_slew $inst] * $ratio <= $::routed_balance_slew_limit}]
  }
  return 0
}

# A gate, gate buffer or tap, whose loads are clock pins, goes one step up
# its ladder where they see a slew over the limit, and is held from then on
# but for further steps up; gives the number of cells so moved.
proc limit_trunk_slews {} {
  set moved 0
  set worst 0.0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] && ![regexp {^(clkgate|clktap)\d} $name]} continue
    set slew [output_slew $inst]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::routed_balance_slew_limit} continue
    dict unset ::trunk_steps $name
    incr moved [step_cell $inst 1]
    dict set ::trunk_steps $name held
  }
  if {$moved} {
    puts [format "Clock trunk, routed: %d cells a step up for clock slew, which was up to %.1f ps" $moved $worst]
  }
  return $moved
}

# PORT GATES ON THE ROUTED BLOCK
# A gate of port registers that stays later than the lift figure at full
# size, since its whole branch is late, is lifted: by a buffer of its own
# beside it, fed from its tap's input net, or else by a move onto an
# earlier tap's net within reach, whichever puts its registers nearest the
# mean while they stay above the floor (slow corner, late edges, against
# the mean). The shift is counted from the gate's clock pin arrival now,
# not from its tap's output: a new net is foreseen to arrive as its
# nearest pin does, plus the wire from there at the delay per um that the
# taps' own nets show. A net takes one gate a round, since each adds load
# to all on it. Each round is routed and extracted, and a move after which
# the gate's registers are no earlier than before, or after which the
# latest port gate on its new net is later than the latest there before
# and past the lift figure, is taken back and not tried again.
proc lift_port_gates {groups spef} {
  set edge $::arrival_edge
  set ::arrival_edge late
  set ports {}
  foreach name [port_registers] { dict set ports $name 1 }
  set tried {}
  for {set round 0} {$round < $::routed_port_rounds} {incr round} {
    set before [port_gate_offsets $groups $ports]
    set moves [port_gate_moves $before $tried]
    if {![llength $moves]} break
    global_route -start_incremental
    foreach move $moves {
      lassign $move gate pin old new text master
      if {$master eq ""} {
        $pin disconnect
        $pin connect $new
      } else {
        own_buffer $pin $new $master
      }
      puts "Clock trunk, routed: round $round, port gate $text"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
      -output_drc $::drc_report
    read_routed_parasitics $spef

    # A move pays if the latest of the gate and the other port gates on
    # its new net is earlier than before, or within the lift figure;
    # otherwise it is taken back.
    set after [port_gate_offsets $groups $ports]
    set back {}
    foreach move $moves {
      lassign $move gate pin old new text master
      set new [$pin getNet]
      set was [lindex [dict get $before $gate] 1]
      set now [lindex [dict get $after $gate] 1]
      set worst_before $was
      set worst_after $now
      dict for {other offsets} $after {
        if {$other eq $gate || [[port_gate_clock_pin $other] getNet] ne $new} continue
        set worst_before [expr {max($worst_before, [lindex [dict get $before $other] 1])}]
        set worst_after [expr {max($worst_after, [lindex $offsets 1])}]
      }
      if {$now < $was && ($worst_after < $worst_before || $worst_after <= $::routed_port_lift)} {
        puts [format "Clock trunk, routed: port gate %s kept, %+.1f ps, was %+.1f" $gate $now $was]
        continue
      }
      puts [format "Clock trunk, routed: port gate %s taken back, %+.1f ps, was %+.1f; latest on the net %+.1f, was %+.1f" \
        $gate $now $was $worst_after $worst_before]
      lappend back $move
      dict lappend tried $gate [expr {$master eq "" ? $new : $master}]
    }
    if {[llength $back]} {
      global_route -start_incremental
      foreach move $back {
        lassign $move gate pin old new text master
        if {$master eq ""} {
          $pin disconnect
          $pin connect $old
        } else {
          drop_own_buffer $pin $old
        }
      }
      global_route -end_incremental
      detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::drc_report
      read_routed_parasitics $spef
    }
  }
  set lates [lmap {gate offsets} [port_gate_offsets $groups $ports] { lindex $offsets 1 }]
  if {[llength $lates]} {
    puts [format "Clock trunk, routed: port gates %+.1f to %+.1f ps from the mean" \
      [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
  }
  set ::arrival_edge $edge
}

proc port_gate_clock_pin {gate} {
  set inst [[block] findInst $gate]
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# The earliest and latest of each gate's port registers against the mean.
proc port_gate_offsets {groups ports} {
  lassign [register_arrivals] means registers
  set mean [dict get $means clk]
  set result {}
  dict for {gate pins} $groups {
    set offsets {}
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $ports $name] && [dict exists $registers $name]} {
        lappend offsets [expr {[lindex [dict get $registers $name] 1] - $mean}]
      }
    }
    if {[llength $offsets]} {
      dict set result $gate [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  return $result
}

# The moves of a round, latest gate first, each onto a net that no other
# move of the round takes: {gate clock_pin old_net new_net text}.
proc port_gate_moves {offsets tried} {
  set slope [tap_wire_slope]
  # Each tap offers its output net and its input net.
  set taps {}
  foreach inst [[block] getInsts] {
    if {[regexp {^clktap\d*$} [$inst getName]]} {
      lassign [iterm_location [$inst findITerm Y]] x y
      lappend taps [list [[$inst findITerm Y] getNet] $x $y [output_slew $inst]]
      set input [[$inst findITerm A] getNet]
      lappend taps [list $input $x $y [net_clock_slew $input]]
    }
  }
  set taken {}
  set moves {}
  foreach {gate range} [lsort -stride 2 -index {1 1} -real -decreasing $offsets] {
    lassign $range early late
    if {$late <= $::routed_port_lift} continue
    set clock_pin [port_gate_clock_pin $gate]
    set old [$clock_pin getNet]
    set tap [[clock_driver $old] getInst]
    if {![string match clktap* [$tap getName]]} continue
    set now [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]
    lassign [iterm_location $clock_pin] gx gy
    set nets [list [[$tap findITerm A] getNet]]
    foreach entry $taps {
      lassign $entry net x y slew
      if {abs($x - $gx) + abs($y - $gy) <= $::routed_port_reach && $slew <= $::routed_balance_slew_limit - 10
          && $net ni $nets} {
        lappend nets $net
      }
    }
    # A buffer of its own beside the gate, fed from its tap's input net,
    # drives it alone: the gate gives up its tap's load and wire but keeps
    # its depth, and other gates' nets take no load. The timer reads the
    # trial buffer without wires; the wire from the feed is added as above.
    set best ""
    set best_error inf
    set master ""
    set feed [[$tap findITerm A] getNet]
    lassign [arrival_on_net $feed $gx $gy $slope 1] - distance
    foreach candidate $::routed_port_buffers {
      if {[dict exists $taken $feed] || ([dict exists $tried $gate] && $candidate in [dict get $tried $gate])} continue
      own_buffer $clock_pin $feed $candidate
      set time [expr {[get_property [get_pins [pin_name $clock_pin]] arrival_max_rise] + $slope * $distance}]
      drop_own_buffer $clock_pin $old
      set shift [expr {$time - $now}]
      if {$shift >= 0 || $early + $shift < $::routed_port_floor || $late + $shift > $::routed_port_lift} continue
      set error [expr {abs(($late + $early) / 2.0 + $shift)}]
      if {$error < $best_error} {
        set best [list $feed $shift]
        set best_error $error
        set master $candidate
      }
    }
    # Else an earlier net in reach takes it.
    if {$best eq ""} {
      foreach net $nets {
        if {$net eq $old || [dict exists $taken $net]} continue
        if {[dict exists $tried $gate] && $net in [dict get $tried $gate]} continue
        set shift [expr {[arrival_on_net $net $gx $gy $slope] - $now}]
        if {$shift >= 0 || $early + $shift < $::routed_port_floor || $late + $shift > $::routed_port_lift} continue
        set error [expr {abs(($late + $early) / 2.0 + $shift)}]
        if {$error < $best_error} {
          set best [list $net $shift]
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      puts [format "Clock trunk, routed: port gate %s stays at %+.1f ps, with no earlier net in reach" $gate $late]
      continue
    }
    lassign $best net shift
    dict set taken $net 1
    set onto [expr {$master eq "" ? [$net getName] : "a $master of its own on [$net getName]"}]
    lappend moves [list $gate $clock_pin $old $net [format "%s from %+.1f to about %+.1f ps, onto %s" $gate $late \
      [expr {$late + $shift}] $onto] $master]
  }
  return $moves
}

# A buffer beside a gate's clock pin, fed from the given net, that drives
# the pin alone.
proc own_buffer {pin feed master} {
  set name clkport[incr ::port_buffer_count]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  lassign [iterm_location $pin] x y
  place_at $inst [list $x [expr {$y + 0.27}]]
  $pin disconnect
  $pin connect $net
  return $inst
}

proc drop_own_buffer {pin old} {
  set net [$pin getNet]
  set inst [[clock_driver $net] getInst]
  $pin disconnect
  $pin connect $old
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Clock wire delay per um on the routed block: the slope of the arrival at
# the loads of the taps' output nets against their distance from the tap,
# fitted by least squares.
proc tap_wire_slope {} {
  set count 0
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach inst [[block] getInsts] {
    if {![regexp {^clktap\d*$} [$inst getName]]} continue
    set output [$inst findITerm Y]
    set start [get_property [get_pins [pin_name $output]] arrival_max_rise]
    lassign [iterm_location $output] x0 y0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_location $iterm] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set delay [expr {[get_property [get_pins [pin_name $iterm]] arrival_max_rise] - $start}]
      incr count
      set sx [expr {$sx + $distance}]
      set sy [expr {$sy + $delay}]
      set sxx [expr {$sxx + $distance * $distance}]
      set sxy [expr {$sxy + $distance * $delay}]
    }
  }
  set spread [expr {$count * $sxx - $sx * $sx}]
  if {$count < 2 || $spread <= 0} { error "clock trunk: no tap loads to fit the wire delay on" }
  set slope [expr {($count * $sxy - $sx * $sy) / $spread}]
  puts [format "Clock trunk, routed: tap wires %.3f ps/um over %d loads" $slope $count]
  return [expr {max($slope, 0.0)}]
}

# The late arrival that a clock pin at (x, y) would see on a net: that of
# the net's driver or load nearest in time and wire, plus the wire from
# there.
proc arrival_on_net {net x y slope {with_distance 0}} {
  set best inf
  set best_distance 0.0
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set time [expr {[get_property [get_pins [pin_name $iterm]] arrival_max_rise] + $slope * $distance}]
    if {$time < $best} {
      set best $time
      set best_distance $distance
    }
  }
  return [expr {$with_distance ? [list $best $best_distance] : $best}]
}
