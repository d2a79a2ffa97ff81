# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries no strap, since a strap between reserved tracks could be one
# track wide. M6 straps lie under the M8 straps and meet them through stacks
# placed on kept M7 tracks below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
set pair_gap [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing [expr {$pair_gap - $strap_m6_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_offset - $strap_m6_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$pair_gap - $strap_m8_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_offset - $strap_m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width [dict get $strap_m9 width] -spacing [dict get $strap_m9 spacing] \
  -pitch [dict get $strap_m9 pitch] -offset [dict get $strap_m9 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $range_macro $cache_macro] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 TO M8 STACKS
# One cut a place, on a kept track at every step, keeps V6 and V7 at their
# spacing and the M7 landing inside its track.
set tech [[ord::get_db] getTech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set layer_m6 [$tech findLayer M6]
set layer_m8 [$tech findLayer M8]
set layer_m7 [$tech findLayer $reserved_layer]
# The landing of a single via misses the M7 minimum area, so it is drawn
# longer along its own track.
set landing_half_width [expr {[$layer_m7 getWidth] / 2}]
set landing_half_length [to_dbu [expr {$stack_landing / 2}]]
set kept_track [to_dbu [expr {$reserved_track_offset + $reserved_track_pitch}]]
set track_period [to_dbu [expr {$reserved_track_pitch * $reserved_every}]]
set step [expr {max(1, round($stack_step / ($reserved_track_pitch * $reserved_every)))}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set straps_m6 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $layer_m6} { lappend straps_m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      if {[$box getTechLayer] eq $layer_m8} { lappend straps_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach lower $straps_m6 {
    lassign $lower ax0 ay0 ax1 ay1
    foreach upper $straps_m8 {
      lassign $upper bx0 by0 bx1 by1
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$y1 - $y0 < [to_dbu 0.054] || $x1 - $x0 < [to_dbu 0.054]} continue
      set y [expr {($y0 + $y1) / 2}]
      set first [expr {int(ceil(double($x0 + [to_dbu 0.027] - $kept_track) / $track_period))}]
      for {set index $first} {$kept_track + $index * $track_period + [to_dbu 0.027] <= $x1} {incr index $step} {
        set x [expr {$kept_track + $index * $track_period}]
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $layer_m7 [expr {$x - $landing_half_width}] [expr {$y - $landing_half_length}] \
          [expr {$x + $landing_half_width}] [expr {$y + $landing_half_length}] STRIPE
        incr stacks
      }
    }
  }
}
puts "Power grid: $stacks stacks from M6 to M8"

# RESERVED TRACK BLOCKAGES
set die [[block] getDieArea]
set half_width [expr {[[$tech findLayer $reserved_layer] getWidth] / 2}]
set reserved_count 0
for {set x [to_dbu $reserved_track_offset]} {$x < [$die xMax]} {incr x $track_period} {
  odb::dbObstruction_create [block] [$tech findLayer $reserved_layer] \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved_count
}
puts "Reserved tracks: $reserved_count blocked on $reserved_layer"
