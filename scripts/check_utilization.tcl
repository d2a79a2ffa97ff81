set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]
source [file join $script_dir .. flow settings floorplan.tcl]

# The specification's outline: a 1.4:1 rectangle whose cells fill 62% of the
# core area left free by macros and halos at the start.
set specified_utilization 0.62
set utilization_tolerance 0.01
set specified_aspect 1.4
set aspect_tolerance 0.01

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {![info exists ::env(CHECK_DEF)] || [catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL read: [expr {[info exists message] ? $message : "CHECK_DEF is not set"}]"
  exit 2
}
set block [[[ord::get_db] getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc area_um2 {box} {
  lassign $box x0 y0 x1 y1
  expr {double($x1 - $x0) * ($y1 - $y0) / $::dbu / $::dbu}
}

# OUTLINE
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]
set aspect [expr {$die_width / $die_height}]
puts [format "Die %.3f x %.3f um, %.1f um2, aspect %.4f:1" $die_width $die_height [area_um2 $die] $aspect]
puts [format "Core %.3f x %.3f um, %.1f um2" [expr {double($core_x1 - $core_x0) / $dbu}] \
  [expr {double($core_y1 - $core_y0) / $dbu}] [area_um2 $core]]

# MACROS, HALOS AND BLOCKAGES
# The DEF carries no halos, so each macro is grown by the floorplan's halo
# setting. Placement blockages, where the floorplan wrote any, are taken off
# as well. The boxes are clipped to the core and merged before their area is
# taken, so that abutting halos count once.
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend taken [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
  incr blockages
  lappend taken [box_of [$blockage getBBox]]
}

proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} { lappend clipped $box }
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xm [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ym [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}
set blocked [union_area $taken $core]
set free [expr {[area_um2 $core] - $blocked}]
puts [format "Macros and halos %.1f um2 (%d macros, halo %.2f um, %d placement blockages), free %.1f um2" \
  $blocked $macros $macro_halo $blockages $free]

# STANDARD CELLS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  if {[$master getName] in $fill_cells} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Standard cells %d, %.1f um2 (taps, fill and decap left out)" $cells $cell_area]

# A routed database holds the cells that placement, the clock tree and
# repair added, so its figure is the final one and is not held to the start.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# VERDICTS
verdict aspect_ratio [expr {abs($aspect / $specified_aspect - 1) <= $aspect_tolerance}] \
  [format "%.4f:1 against %.1f:1 within %.0f%%" $aspect $specified_aspect [expr {100 * $aspect_tolerance}]]
set utilization [expr {$free > 0 ? $cell_area / $free : 1e9}]
set deviation [expr {100 * ($utilization - $specified_utilization)}]
if {$routed} {
  puts [format "Final utilization: %.1f%% of the free area, %+.1f points from the starting target of %.0f%%" \
    [expr {100 * $utilization}] $deviation [expr {100 * $specified_utilization}]]
} else {
  verdict starting_utilization [expr {abs($deviation) <= 100 * $utilization_tolerance}] \
    [format "%.1f%% against %.0f%%, deviation %+.1f points, tolerance %.1f" [expr {100 * $utilization}] \
      [expr {100 * $specified_utilization}] $deviation [expr {100 * $utilization_tolerance}]]
}

if {$failures} {
  puts "check_utilization: $failures checks failed"
  exit 1
}
puts "check_utilization: all checks passed"
