set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $script_dir .. flow]
source [file join $flow_dir settings setup.tcl]
source [file join $flow_dir settings floorplan.tcl]
source [file join $flow_dir settings place.tcl]
source [file join $flow_dir scan.tcl]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc block {} { return [[[ord::get_db] getChip] getBlock] }
proc um {value} { return [expr {double($value) / [[block] getDbUnitsPerMicron]}] }
proc box_of {object} { return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL read: $message"
  exit 2
}
set tech [[ord::get_db] getTech]
set die [box_of [[block] getDieArea]]
set core [box_of [[block] getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set halo [expr {round($macro_halo * [[block] getDbUnitsPerMicron])}]

set macros {}
set cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# OUTLINE
set ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {abs($ratio / $aspect_ratio - 1) < 0.01}] [format "die %.3f x %.3f um, %.3f:1" \
  [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] $ratio]

# MACROS
set orient_bad {}
set halo_boxes {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend orient_bad "[$inst getName] [$inst getOrient]" }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  lappend halo_boxes [list [expr {max($cx0, $x0 - $halo)}] [expr {max($cy0, $y0 - $halo)}] \
                           [expr {min($cx1, $x1 + $halo)}] [expr {min($cy1, $y1 + $halo)}]]
}
verdict orientation [expr {[llength $macros] > 0 && ![llength $orient_bad]}] \
  "[llength $macros] macros[expr {[llength $orient_bad] ? ", not R0 or MY: [lrange $orient_bad 0 4]" : ""}]"

proc pin_side {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 == $x0} { dict incr sides W } elseif {$px1 == $x1} { dict incr sides E } \
      elseif {$py0 == $y0} { dict incr sides S } elseif {$py1 == $y1} { dict incr sides N }
  }
  return [dict keys $sides]
}

set keepout_bad {}
foreach a $macros {
  set box_a [box_of [$a getBBox]]
  set sides_a [pin_side $a]
  lassign $box_a ax0 ay0 ax1 ay1
  if {$ax0 < [lindex $core 0] || $ay0 < [lindex $core 1] || $ax1 > [lindex $core 2] || $ay1 > [lindex $core 3]} {
    lappend keepout_bad "[$a getName] outside the core"
  }
  foreach b $macros {
    if {$a eq $b} continue
    set box_b [box_of [$b getBBox]]
    lassign $box_b bx0 by0 bx1 by1
    if {[overlap $box_a $box_b]} { lappend keepout_bad "[$a getName] overlaps [$b getName]" }
    set beside [expr {$ay0 < $by1 && $by0 < $ay1}]
    if {$beside && $bx0 >= $ax1 && $bx0 - $ax1 < 2 * $halo && ("E" in $sides_a || "W" in [pin_side $b])} {
      lappend keepout_bad "[$a getName] and [$b getName] closer than two halos on a pin edge"
    }
    set above [expr {$ax0 < $bx1 && $bx0 < $ax1}]
    if {$above && $by0 >= $ay1 && $by0 - $ay1 < 2 * $halo && ("N" in $sides_a || "S" in [pin_side $b])} {
      lappend keepout_bad "[$a getName] and [$b getName] closer than two halos on a pin edge"
    }
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach keepout $halo_boxes {
    if {[overlap $box $keepout]} { incr intruders; break }
  }
}
verdict keepout [expr {![llength $keepout_bad] && $intruders == 0}] \
  "halo [format %.2f $macro_halo] um, $intruders cells inside[expr {[llength $keepout_bad] ? ", [lrange $keepout_bad 0 4]" : ""}]"

# UTILIZATION
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set xm [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set ym [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
lassign $core cx0 cy0 cx1 cy1
set free [expr {(double($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $halo_boxes]) / pow([[block] getDbUnitsPerMicron], 2)}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} continue
  if {[lsearch -exact $fill_cells [$master getName]] >= 0} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $free}]
verdict utilization [expr {$utilization >= $target_utilization - 0.03 && $utilization <= $max_utilization}] \
  [format "cells %.1f um2 over %.1f um2 free, %.3f (from %.2f to %.2f)" $cell_area $free $utilization \
    [expr {$target_utilization - 0.03}] $max_utilization]

# PINS
set pin_rules {
  {lk*} N
  {rd_*} E
  {mnt_* ring_*} W
  {clk rst_n scan_*} S
}
set vertical_layers $pin_layers_vertical
set horizontal_layers $pin_layers_horizontal
set side_bad {}
set layer_bad {}
set placed_pins 0
set span {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {patterns expected} $pin_rules {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $expected } }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr placed_pins
      lassign [box_of $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set at [expr {$y1 == $die_y1 ? "N" : $y0 == $die_y0 ? "S" : $x0 == $die_x0 ? "W" : $x1 == $die_x1 ? "E" : "-"}]
      if {$at ne $side} { lappend side_bad "$name on $at" }
      set allowed [expr {$at in {N S} ? $vertical_layers : $horizontal_layers}]
      if {$layer ni $allowed} { lappend layer_bad "$name on $layer" }
      if {[string match lk* $name]} {
        set port [string index $name 2]
        dict set span $port [list [expr {[dict exists $span $port] ? min([lindex [dict get $span $port] 0], $x0) : $x0}] \
                                  [expr {[dict exists $span $port] ? max([lindex [dict get $span $port] 1], $x1) : $x1}]]
      }
    }
  }
}
set order_bad {}
for {set port 0} {$port < 7} {incr port} {
  if {![dict exists $span $port] || ![dict exists $span [expr {$port + 1}]]} {
    lappend order_bad "lk$port missing"
  } elseif {[lindex [dict get $span $port] 1] >= [lindex [dict get $span [expr {$port + 1}]] 0]} {
    lappend order_bad "lk$port reaches past lk[expr {$port + 1}]"
  }
}
verdict pin_sides [expr {$placed_pins > 0 && ![llength $side_bad]}] \
  "$placed_pins pins[expr {[llength $side_bad] ? ", [llength $side_bad] on a wrong edge: [lrange $side_bad 0 4]" : ""}]"
verdict pin_order [expr {![llength $order_bad]}] \
  "lk0 to lk7 from west to east[expr {[llength $order_bad] ? ": $order_bad" : ""}]"
verdict pin_layers [expr {![llength $layer_bad]}] \
  "[llength $layer_bad] pins off their layers[expr {[llength $layer_bad] ? ": [lrange $layer_bad 0 4]" : ""}]"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set high_bad {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level && [$bterm getSigType] ni {POWER GROUND}} { lappend high_bad "pin [$bterm getName]" }
    }
  }
}

set reserved [$tech findLayer $reserved_layer]
set period [expr {round($reserved_track_pitch * $reserved_every * [[block] getDbUnitsPerMicron])}]
set first [expr {round($reserved_track_offset * [[block] getDbUnitsPerMicron])}]
set half [expr {[$reserved getWidth] / 2}]
proc on_reserved {x0 x1} {
  global first period half
  set index [expr {int(ceil(double($x0 - $half - $first) / $period))}]
  set center [expr {$first + $index * $period}]
  expr {$center - $half < $x1}
}
set reserved_bad {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $reserved} continue
      if {[on_reserved [$box xMin] [$box xMax]]} { lappend reserved_bad "pin [$bterm getName]" }
    }
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $reserved && [on_reserved [expr {$vx + [$shape xMin]}] [expr {$vx + [$shape xMax]}]]} {
            lappend reserved_bad "via of [$net getName] at [um $vx] [um $vy]"
          }
        }
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box getTechLayer] eq $reserved && [on_reserved [$box xMin] [$box xMax]]} {
        lappend reserved_bad "wire of [$net getName]"
      }
      if {$level > $top_level && [$net getSigType] ni {POWER GROUND}} { lappend high_bad "special wire of [$net getName]" }
    }
  }
}

# Routed signal wires, as the DEF writes them.
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set layer ""
set routed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
  if {!$in_nets} continue
  foreach {all word layer_name rest} [regexp -all -inline {(ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+([^;]*?)(?=\s+NEW\s|;|$)} $line] {
    incr routed
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    if {$level > $top_level} { lappend high_bad "signal wire on $layer_name" }
    if {$layer_name ne $reserved_layer} continue
    set xs {}
    set last_x ""
    foreach {point} [regexp -all -inline {\(\s*([-0-9*]+)\s+[-0-9*]+} $rest] {
      if {[regexp {\(\s*([-0-9]+)} $point -> x]} { set last_x $x }
      if {$last_x ne ""} { lappend xs $last_x }
    }
    if {[llength $xs]} {
      set low [tcl::mathfunc::min {*}$xs]
      set high [tcl::mathfunc::max {*}$xs]
      if {[on_reserved [expr {$low - $half}] [expr {$high + $half}]]} { lappend reserved_bad "signal wire near x [um $low]" }
    }
  }
}
close $channel

set grid [[block] findTrackGrid $reserved]
set track_bad 0
foreach x [$grid getGridX] {
  if {[on_reserved [expr {$x - $half}] [expr {$x + $half}]]} { incr track_bad }
}
set blocked 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= $die_y0 && [$box yMax] >= $die_y1} { incr blocked }
}
set needed [expr {($die_x1 - $first) / $period + 1}]
verdict routing_layers [expr {$top_signal eq "M7" && ![llength $high_bad]}] \
  "signals up to $top_signal[expr {[llength $high_bad] ? ", above it: [lrange $high_bad 0 4]" : ""}]"
verdict reserved_tracks [expr {![llength $reserved_bad] && $track_bad == 0 && $blocked >= $needed}] \
  "$blocked of $needed reserved $reserved_layer tracks blocked, $track_bad left in the grid, $routed route pieces read[expr {[llength $reserved_bad] ? ", shapes on them: [lrange $reserved_bad 0 4]" : ""}]"

# SCAN CHAINS
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { lappend found $inst; continue }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return $found
}
proc scan_port {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set chain_bad {}
set chained 0
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_bad "scan_in\[$chain\] missing"; continue }
  set net [$bterm getNet]
  set members {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end [scan_port $net]
      if {$end eq "" || [llength $loads] > 1} { lappend chain_bad "chain $chain breaks after [llength $members]" }
      break
    }
    set inst [lindex $loads 0]
    lappend members $inst
    if {[llength $members] > $scan_flops} { lappend chain_bad "chain $chain loops"; break }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_bad "chain $chain open at [$inst getName]"; break }
    set end [scan_port $net]
    if {$end ne "" && [llength [scan_loads $net]] == 0} break
  }
  if {$end ne "scan_out\[$chain\]"} { lappend chain_bad "chain $chain ends at '$end'" }
  set clocks [lsort -unique [lmap inst $members { clock_port $inst }]]
  set expected [expr {$chain == $scan_chains - 1 ? "ring_clk" : "clk"}]
  if {$clocks ne [list $expected]} { lappend chain_bad "chain $chain clocked by $clocks" }
  if {[llength $members] > $max_chain_length} { lappend chain_bad "chain $chain holds [llength $members]" }
  if {[llength $members] && [string match $scan_sync_pattern [[lindex $members end] getName]]} {
    lappend chain_bad "chain $chain ends on [[lindex $members end] getName]"
  }
  incr chained [llength $members]
  incr chains_found
}
verdict scan_chains [expr {$chains_found == $scan_chains && $chained == $scan_flops && ![llength $chain_bad]}] \
  "$chains_found chains hold $chained of $scan_flops scan registers[expr {[llength $chain_bad] ? ", [lrange $chain_bad 0 4]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
