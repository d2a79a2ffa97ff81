source [file join [file dirname [info script]] setup.tcl]

source [file join $flow_dir settings floorplan.tcl]

# RESERVED TRACKS IN THE ABSTRACT
# The abstract blocks every layer that the block uses. Its M7 obstruction is
# then cut into strips over the kept tracks, so that the reserved tracks,
# with a spacing on each side, are the only openings in it.
proc open_reserved_tracks {blocked abstract width height half} {
  global reserved_layer reserved_track_offset reserved_track_pitch reserved_every
  set source [open $blocked]
  set lines [split [read $source] \n]
  close $source
  set period [expr {$reserved_track_pitch * $reserved_every}]

  # The block's own M7 pins stay reachable from the top, with a spacing.
  set pins {}
  set in_pin 0
  set pin_layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set in_pin 1 }
    if {[regexp {^\s*END\s+\S} $line] && ![regexp {^\s*END\s+UNITS} $line]} { set in_pin 0 }
    if {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} continue
    if {$in_pin && $pin_layer eq $reserved_layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> a b c d]} {
      lappend pins [list $a $b $c $d]
    }
  }

  set strips {}
  for {set x $reserved_track_offset} {$x < $width} {set x [expr {$x + $period}]} {
    set x0 [expr {$x + $reserved_track_pitch - $half}]
    set x1 [expr {min($x + $period - $reserved_track_pitch + $half, $width)}]
    if {$x1 <= $x0} continue
    set y0 0.0
    set y1 $height
    foreach pin $pins {
      lassign $pin a b c d
      if {$c <= $x0 || $a >= $x1} continue
      if {$b < $height / 2} { set y0 [expr {max($y0, $d + 2 * $half)}] } else { set y1 [expr {min($y1, $b - 2 * $half)}] }
    }
    lappend strips [format "     RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  }

  set target [open $abstract w]
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq $reserved_layer} {
        puts $target $line
        puts $target [join $strips \n]
        continue
      }
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set layer "" }
    if {$in_obs && $layer eq $reserved_layer && [regexp {^\s*RECT} $line]} continue
    puts $target $line
  }
  close $target
  file delete $blocked
}

set corner $::env(FLOW_CORNER)
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_db [file join $build_dir 6_final.odb]
source [file join $platform_dir setRC.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The timing view comes from the constraints without driving cells, since
# a driving cell's delay would be counted into every arc of the view.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc [file join $views_dir view_$corner.sdc]
set target [open $view_sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $text {}]
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

write_timing_model -corner $corner -library_name ptw_$corner [file join $views_dir ptw_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir ptw_blocked.lef]
  set die [[[[ord::get_db] getChip] getBlock] getDieArea]
  set half_width [expr {[[[[ord::get_db] getTech] findLayer $reserved_layer] getWidth] / 2.0 / [[[[ord::get_db] getChip] getBlock] getDbUnitsPerMicron]}]
  open_reserved_tracks [file join $views_dir ptw_blocked.lef] [file join $views_dir ptw.lef] \
    [um [$die xMax]] [um [$die yMax]] $half_width
  write_verilog [file join $views_dir ptw.v]
  file copy -force [file join $build_dir 6_final.sdc] [file join $views_dir ptw.sdc]
  file copy -force [file join $build_dir 6_final.spef] [file join $views_dir ptw.spef]
}
