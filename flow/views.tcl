source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings floorplan.tcl]

set corner $::env(FLOW_CORNER)
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_db [file join $build_dir 6_final.odb]
source [file join $platform_dir setRC.tcl]
# The sign-off's extraction, written by view_parasitics.tcl.
set spef [file join $views_dir ptw.spef]
read_spef $spef
set ::clock_tree_built 1

# TIMING MODEL
# The model is timed from the functional constraints without driving cells,
# since a driving cell's delay would be counted into every arc of the model.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc [file join $build_dir view_$corner.sdc]
set target [open $view_sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $text {}]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ptw_$corner [file join $views_dir ptw_$corner.lib]

if {$corner ne "slow"} { exit }

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}

# CONSTRAINTS OF EACH MODE
# Each mode is written as timed on this database, with the mean clock
# arrivals resolved to reference pins, so that the files need no helper.
# The first mode takes over the session's scene, and each other mode is
# given one of its own.
read_spef -name final $spef
set scene_libs [concat [set ${corner}_libs] $macro_libs]
set first_mode 1
foreach sdc [lsort [glob [file join [file dirname $::env(FLOW_SDC)] ptw_*.sdc]]] {
  set mode [regsub {^ptw_} [file rootname [file tail $sdc]] {}]
  set_mode $mode
  if {!$first_mode} { define_scene ${mode}_$corner -mode $mode -liberty $scene_libs -spef final }
  set first_mode 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc [file join $views_dir ptw_$mode.sdc]
}

# ABSTRACT
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $reserved_layer]
set half [expr {[$reserved getWidth] / 2}]
set spacing [$reserved getSpacing]
set die [[block] getDieArea]
set width [$die xMax]
set height [$die yMax]
set site [[[lindex [[block] getRows] 0] getSite] getName]

# Signal pins on the reserved layer, each with a spacing around it, and the
# layers of the supply pins.
set clearances {}
set supply_layers {}
foreach bterm [[block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$supply} {
        lappend supply_layers [[$box getTechLayer] getName]
      } elseif {[$box getTechLayer] eq $reserved} {
        lappend clearances [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]

# The M7 obstruction is one strip between each pair of reserved tracks, so
# that each reserved track with a spacing on each side is the only opening.
# Above or below a pin the strip is cut back to the pin's own column, which
# keeps the pin reachable along its track and the neighbour track covered.
# The strips are given the layer's minimum width as their rule width, which
# every block shape on the layer has. Read as wide metal they would ask the
# wide spacing of a mesh wire on a reserved track, and no wire would fit.
set period [to_dbu [expr {$reserved_track_pitch * $reserved_every}]]
set strips {}
for {set track [expr {[to_dbu $reserved_track_offset] - $period}]} {$track + $half + $spacing < $width} {incr track $period} {
  set x0 [expr {max($track + $half + $spacing, 0)}]
  set x1 [expr {min($track + $period - $half - $spacing, $width)}]
  if {$x1 <= $x0} continue
  set cuts [list $x0 $x1]
  set near {}
  foreach clearance $clearances {
    lassign $clearance a b c d
    if {$c <= $x0 || $a >= $x1} continue
    lappend near $clearance
    lappend cuts [expr {max($a, $x0)}] [expr {min($c, $x1)}]
  }
  set cuts [lsort -integer -unique $cuts]
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set y0 0
    set y1 $height
    foreach clearance $near {
      lassign $clearance a b c d
      if {$c <= $left || $a >= $right} continue
      if {$b < $height / 2} { set y0 [expr {max($y0, $d + $spacing)}] } else { set y1 [expr {min($y1, $b - $spacing)}] }
    }
    if {$y1 > $y0} { lappend strips [format "     RECT %.3f %.3f %.3f %.3f ;" [um $left] [um $y0] [um $right] [um $y1]] }
  }
}

set blocked [file join $build_dir ptw_blocked.lef]
write_abstract_lef -bloat_occupied_layers $blocked
set source [open $blocked]
set lines [split [read $source] \n]
close $source

# The layer of the supply straps is left without an obstruction, so that
# the top can lay its own straps over them.
set target [open [file join $views_dir ptw.lef] w]
set section ""
set layer ""
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section pin }
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq $reserved_layer} {
      puts $target "    LAYER $reserved_layer DESIGNRULEWIDTH [format %.3f [um [$reserved getWidth]]] ;"
      puts $target [join $strips \n]
    }
    if {$layer eq $reserved_layer || $layer in $supply_layers} continue
  }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section ""; set layer "" }
  if {$section eq "obs" && ($layer eq $reserved_layer || $layer in $supply_layers)} continue
  if {$section eq "pin" && $pin in $clock_ports} { set line [regsub {USE SIGNAL} $line {USE CLOCK}] }
  puts $target $line
  if {[regexp {^\s*SIZE\s} $line]} {
    puts $target "  SYMMETRY X ;"
    puts $target "  SITE $site ;"
  }
}
close $target
file delete $blocked

# NETLIST
write_verilog [file join $views_dir ptw.v]
