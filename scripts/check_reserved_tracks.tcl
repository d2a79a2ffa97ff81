set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]
source [file join $script_dir .. flow settings floorplan.tcl]

set shown 8

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {![info exists ::env(CHECK_DEF)] || [catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL read: [expr {[info exists message] ? $message : "CHECK_DEF is not set"}]"
  exit 2
}
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RESERVED TRACKS
# The same rule as the flow's track grid: every third M7 track from the
# offset, over the whole outline. A shape is on a reserved track when it
# comes closer to the centre line than half a minimum-width wire plus the
# minimum spacing, so that the cluster's wire there stays legal.
set reserved [$tech findLayer $reserved_layer]
set reserved_level [$reserved getRoutingLevel]
set first [expr {round($reserved_track_offset * $dbu)}]
set period [expr {round($reserved_track_pitch * $reserved_every * $dbu)}]
set band [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set last_track [expr {([$die xMax] - $first) / $period}]
puts [format "Reserved %s tracks: %d, at x = %.3f + k * %.3f um, kept clear %.3f um to each side of the centre" \
  $reserved_layer [expr {$last_track + 1}] [expr {double($first) / $dbu}] [expr {double($period) / $dbu}] \
  [expr {double($band) / $dbu}]]

# Index of the reserved track whose band the span x0..x1 enters, or -1.
proc reserved_track {x0 x1} {
  global first period band last_track
  set index [expr {int(floor(double($x0 - $band - $first) / $period)) + 1}]
  if {$index < 0} { set index 0 }
  if {$index > $last_track} { return -1 }
  set centre [expr {$first + $index * $period}]
  expr {$centre - $band < $x1 ? $index : -1}
}

set offenders [dict create reserved {} high {}]
set reservations 0
proc offend {list what net layer x0 y0 x1 y1} {
  dict lappend ::offenders $list [list $what $net $layer $x0 $y0 $x1 $y1]
}

# Judge one box. Power and ground may use the layers above M7, signals not.
proc judge {what net power layer x0 y0 x1 y1} {
  set level [$layer getRoutingLevel]
  if {$level == $::reserved_level} {
    if {[reserved_track $x0 $x1] >= 0} { offend reserved $what $net [$layer getName] $x0 $y0 $x1 $y1 }
  } elseif {$level > $::reserved_level && !$power} {
    offend high $what $net [$layer getName] $x0 $y0 $x1 $y1
  }
}

# Boxes of a via on M7 and above, relative to its origin.
proc via_boxes {via} {
  global via_cache reserved_level
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set via_cache($name) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $reserved_level} {
        lappend via_cache($name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $via_cache($name)
}

proc judge_via {what net power via x y} {
  foreach entry [via_boxes $via] {
    lassign $entry layer x0 y0 x1 y1
    judge $what $net $power $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# ROUTED WIRES
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set name [$net getName]
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        judge_via via $name $power $via $x $y
      } else {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] < $reserved_level} continue
        judge wire $name $power $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Patches (RECT) are not returned by the path iterator, so they are read
# from the DEF text. Each is relative to the point before it.
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $reserved_level} { lappend high_layers [$layer getName] }
}
set patch_pattern "(?:ROUTED|NEW)\\s+([join $high_layers |])\\s.*\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s*RECT\\s*\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s+(-?\\d+)\\s+(-?\\d+)\\s*\\)"
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set patches 0
set net ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net [string map {\\ {}} $name]
    continue
  }
  if {[string first RECT $line] < 0 || ![regexp $patch_pattern $line -> layer_name x y dx0 dy0 dx1 dy1]} continue
  incr patches
  set power [expr {[[$block findNet $net] getSigType] in {POWER GROUND}}]
  judge patch $net $power [$tech findLayer $layer_name] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
    [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]
}
close $channel

# SPECIAL WIRES
set special_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special_boxes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        judge_via "special via" $name $power $via $x $y
      } else {
        judge "special wire" $name $power [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# PINS
set pin_boxes 0
foreach bterm [$block getBTerms] {
  set power [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_boxes
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      judge pin [$bterm getName] $power $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# BLOCKAGES
# The flow blocks each reserved track for the router. Such a blockage lies
# inside its track's band; one that reaches past the band would carry block
# metal or an obstruction onto the track.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved} continue
  set x0 [$box xMin]
  set x1 [$box xMax]
  set index [reserved_track $x0 $x1]
  if {$index < 0} continue
  set centre [expr {$first + $index * $period}]
  if {$x0 >= $centre - $band && $x1 <= $centre + $band} {
    incr reservations
  } else {
    offend reserved blockage block $reserved_layer $x0 [$box yMin] $x1 [$box yMax]
  }
}

# CELLS AND MACROS
# Masters are checked only for having no shape on M7 or above, which holds
# for the kit's cells and memories. A master with such shapes is reported
# rather than traced.
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
set tall_masters {}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $reserved_level} {
      lappend tall_masters $name
      break
    }
  }
}

# VERDICTS
puts "Read $routed_nets routed nets, $patches patches on $reserved_layer and above, $special_boxes special shapes,\
$pin_boxes pin shapes, $reservations track blockages, [dict size $masters] masters"
set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}
proc listing {found} {
  set lines {}
  foreach entry [lrange $found 0 [expr {$::shown - 1}]] {
    lassign $entry what net layer x0 y0 x1 y1
    lappend lines [format "\n  %s of %s on %s at (%.3f %.3f) (%.3f %.3f)" $what $net $layer [expr {double($x0) / $::dbu}] \
      [expr {double($y0) / $::dbu}] [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
  }
  if {[llength $found] > $::shown} { lappend lines "\n  ..." }
  return [join $lines ""]
}
set on_tracks [dict get $offenders reserved]
set nets [lsort -unique [lmap entry $on_tracks { lindex $entry 1 }]]
verdict reserved_tracks [expr {$routed_nets > 0 && ![llength $on_tracks]}] [expr {$routed_nets ? \
  "[llength $on_tracks] shapes of [llength $nets] nets on reserved $reserved_layer tracks[listing $on_tracks]" : \
  "the DEF holds no routed net"}]
set high [dict get $offenders high]
verdict power_only_above [expr {![llength $high]}] \
  "[llength $high] signal shapes above $reserved_layer[listing $high]"
verdict masters [expr {![llength $tall_masters]}] \
  "[llength $tall_masters] cell or macro masters with shapes on $reserved_layer or above[expr {[llength $tall_masters] ? ": [lrange $tall_masters 0 4]" : ""}]"

if {$failures} {
  puts "check_reserved_tracks: $failures checks failed"
  exit 1
}
puts "check_reserved_tracks: all checks passed"
