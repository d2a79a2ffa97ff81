set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings floorplan.tcl]

set shown 8

proc give_up {message} {
  puts "FAIL read: $message"
  exit 2
}

# DESIGN AND ABSTRACT
foreach name {LEF_DB LEF_FILE} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
if {[catch {read_db $::env(LEF_DB)} message]} { give_up $message }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[catch {read_lef $::env(LEF_FILE)} message]} { give_up $message }
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL" || $master eq ""} { give_up "$::env(LEF_FILE) has no macro [$block getName]" }

# The clock ports are taken from the design's clock list.
set channel [open [file join $script_dir .. design.json]]
regexp {"clocks"\s*:\s*\[([^]]*)\]} [read $channel] -> clocks
close $channel
set clock_ports [lmap {- port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"} $clocks] { set port }]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set failures 0
proc verdict {name faults detail} {
  set lines [lmap fault [lrange $faults 0 [expr {$::shown - 1}]] { string cat "\n  " $fault }]
  if {[llength $faults] > $::shown} { lappend lines "\n  ..." }
  puts "[expr {[llength $faults] ? "FAIL" : "PASS"}] $name: [llength $faults] $detail[join $lines {}]"
  if {[llength $faults]} { incr ::failures }
}

# OUTLINE
set faults {}
set site [[lindex [$block getRows] 0] getSite]
if {[$master getWidth] != $width - [$die xMin] || [$master getHeight] != $height - [$die yMin]} {
  lappend faults "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um $width] x [um $height] um"
}
if {[$die xMin] != 0 || [$die yMin] != 0} { lappend faults "the die does not start at the origin" }
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
set lef_site [$master getSite]
if {$lef_site eq "NULL" || $lef_site eq "" || [$lef_site getName] ne [$site getName]} {
  lappend faults "site is not [$site getName]"
}
if {$width % [$site getWidth] || $height % [$site getHeight]} {
  lappend faults "the outline is not a whole number of [$site getName] sites"
}
if {![$master getSymmetryX] || [$master getSymmetryY]} { lappend faults "symmetry is not X alone" }
verdict outline $faults "faults in size, class, site and symmetry"

# PINS
set faults {}
set supply_layers {}
set reserved_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    lappend faults "$name is missing"
    continue
  }
  set use [$bterm getSigType]
  if {$name in $clock_ports} { set use CLOCK }
  if {[$mterm getSigType] ne $use || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend faults "$name is [$mterm getIoType] [$mterm getSigType], not [$bterm getIoType] $use"
  }
  set wanted {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [list [[$box getTechLayer] getName] {*}[rect $box]]
      if {$use in {POWER GROUND}} { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend found [list [[$box getTechLayer] getName] {*}[rect $box]] }
  }
  if {[lsort $wanted] ne [lsort $found]} {
    lappend faults "$name has [lmap shape [lsort $found] { lindex $shape 0 }] shapes [lrange [lsort $found] 0 1],\
the database [lrange [lsort $wanted] 0 1]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend faults "[$mterm getName] is not a port of the block" }
}
set supply_layers [lsort -unique $supply_layers]
verdict pins $faults "of [llength [$block getBTerms]] pins differ in name, direction, use, layer or shape"

# OBSTRUCTIONS BY LAYER
set reserved [$tech findLayer $reserved_layer]
set obstructions [dict create]
set rule_widths [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [rect $box]
  dict lappend rule_widths [[$box getTechLayer] getName] [$box getDesignRuleWidth]
}

# Area of a union of boxes, on a grid of their own edges.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Every routing layer up to the supply layer is covered, except the
# reserved layer, judged track by track, and the supply layer, which holds
# only the supply pins.
set faults {}
set covered {}
set top_level [tcl::mathfunc::max {*}[lmap name $supply_layers { [$tech findLayer $name] getRoutingLevel }]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {$name in $supply_layers} {
    if {[llength $boxes]} { lappend faults "$name carries [llength $boxes] obstructions over the supply pins" }
  } elseif {$layer ne $reserved} {
    set area [union_area $boxes]
    if {$area != wide($width) * $height} {
      lappend faults [format "%s covered over %.2f%% of the outline" $name [expr {100.0 * $area / $width / $height}]]
    }
    lappend covered $name
  }
}
verdict obstructions $faults "layers not covered over the whole outline ([join $covered { }] covered, [join $supply_layers { }] left to the supply pins)"

# RULE WIDTH
# An obstruction read at a rule width narrower than itself stands for
# wires of that width, so no shape of the block on that layer may be wider.
set faults {}
dict for {name widths} $rule_widths {
  set rule [tcl::mathfunc::max {*}$widths]
  if {$rule <= 0} continue
  set layer [$tech findLayer $name]
  set wide 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && min([$shape getDX], [$shape getDY]) > $rule} { incr wide }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && min([$box getDX], [$box getDY]) > $rule} { incr wide }
      }
    }
  }
  if {$wide} { lappend faults "$wide shapes of the block on $name are wider than the rule width [um $rule] um" }
}
verdict rule_width $faults "layers whose obstruction rule width hides wider block shapes"

# RESERVED TRACKS
# A reserved track is open when no shape comes closer to its centre line
# than half a wire plus the spacing that the shape asks for at its rule
# width, so that the cluster's wire there is legal. Every other track must
# be covered from edge to edge, apart from a spacing beside a pin of its
# own.
set half [expr {[$reserved getWidth] / 2}]
set pitch [expr {round($reserved_track_pitch * $dbu)}]
set offset [expr {round($reserved_track_offset * $dbu)}]
set shapes [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]
set widths [expr {[dict exists $rule_widths $reserved_layer] ? [dict get $rule_widths $reserved_layer] : {}}]
set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $reserved} {
        lappend pin_shapes [rect $box]
        lappend widths 0
      }
    }
  }
}

set tracks [expr {($width - $offset - $half) / $pitch + 1}]
set blocked {}
set spans [dict create]
foreach shape [concat $shapes $pin_shapes] kind [concat [lrepeat [llength $shapes] obs] [lrepeat [llength $pin_shapes] pin]] \
    rule $widths {
  lassign $shape x0 y0 x1 y1
  set shape_width [expr {$rule > 0 ? $rule : min($x1 - $x0, $y1 - $y0)}]
  set spacing [$reserved getSpacing $shape_width [expr {$y1 - $y0}]]
  if {$kind eq "pin"} {
    set y0 [expr {max(0, $y0 - $spacing)}]
    set y1 [expr {min($height, $y1 + $spacing)}]
  }
  set first [expr {max(0, int(ceil(double($x0 - $offset - $half - $spacing) / $pitch)))}]
  for {set track $first} {$track < $tracks && $offset + $track * $pitch - $half - $spacing < $x1} {incr track} {
    set centre [expr {$offset + $track * $pitch}]
    if {$track % $reserved_every == 0} {
      if {$x1 > $centre - $half - $spacing && $x0 < $centre + $half + $spacing} {
        lappend blocked "$kind [um $x0] [um $y0] [um $x1] [um $y1] on reserved track $track at x [um $centre] um"
      }
    } elseif {$x0 <= $centre - $half && $x1 >= $centre + $half} {
      dict lappend spans $track [list $y0 $y1]
    }
  }
}
set reserved_count [expr {($tracks + $reserved_every - 1) / $reserved_every}]
verdict reserved_open $blocked "shapes on the $reserved_count reserved $reserved_layer tracks"

set open {}
set kept 0
for {set track 0} {$track < $tracks} {incr track} {
  if {$track % $reserved_every == 0} continue
  incr kept
  set reach 0
  set intervals [expr {[dict exists $spans $track] ? [lsort -integer -index 0 [dict get $spans $track]] : {}}]
  foreach interval $intervals {
    lassign $interval y0 y1
    if {$y0 > $reach} break
    set reach [expr {max($reach, $y1)}]
  }
  if {$reach < $height} {
    lappend open "track $track at x [um [expr {$offset + $track * $pitch}]] um open from y [um $reach] um"
  }
}
verdict others_covered $open "of $kept other $reserved_layer tracks left open"

puts "Read [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions of\
[file tail $::env(LEF_FILE)] against [file tail $::env(LEF_DB)]"
if {$failures} {
  puts "handoff_check_lef: $failures checks failed"
  exit 1
}
puts "handoff_check_lef: all checks passed"
