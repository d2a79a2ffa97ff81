source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir settings floorplan.tcl]
source [file join $flow_dir scan.tcl]

load_design netlist
run_hook before_floorplan

# MACROS BY MASTER
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  set named [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
  return [lmap pair $named { lindex $pair 1 }]
}

proc bank_of {inst} {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank number in the macro name [$inst getName]"
  }
  return $bank
}

set range_macros [instances_of $range_macro]
set cache_macros [instances_of $cache_macro]

# WALK-CACHE PAIRS
# The tag and data memories of one pair share the letter after their role
# (u_tag_a, u_data_a), which gives the pairs west to east as {tag data}.
foreach inst $cache_macros {
  if {![regexp {_(tag|data)_([a-z0-9]+)} [$inst getName] -> role letter]} {
    error "no walk-cache role in the macro name [$inst getName]"
  }
  dict set cache_roles $letter $role $inst
}
set cache_pairs [lmap letter [lsort -dictionary [dict keys $cache_roles]] {
  list [dict get $cache_roles $letter tag] [dict get $cache_roles $letter data] }]
set bank_count 8
set macros_per_bank [expr {[llength $range_macros] / $bank_count}]
set macro_rows [expr {($macros_per_bank + $bank_macro_columns - 1) / $bank_macro_columns}]
foreach inst $range_macros { dict lappend bank_macros [bank_of $inst] $inst }

set range_master [[lindex $range_macros 0] getMaster]
set range_width [um [$range_master getWidth]]
set range_height [um [$range_master getHeight]]
set cache_master [[lindex $cache_macros 0] getMaster]
set cache_width [um [$cache_master getWidth]]
set cache_height [um [$cache_master getHeight]]

# CELL AREA
# Registers count at the size of their scan twins, which replace them later
# in this step.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $scan_swap [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL" && $found ne ""} { set site_object $found }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set pin_grid 0.048

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set lookup_bits 0
foreach bterm [[block] getBTerms] {
  if {[string match lk* [$bterm getName]]} { incr lookup_bits }
}
set lookup_cell_area [expr {$lookup_bits * ([master_area SDFHx1_ASAP7_75t_L] + [master_area $port_buffer])}]

# GEOMETRY
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      set xm [expr {($xa + $xb) / 2}]
      set ym [expr {($ya + $yb) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc layout_for {die_height die_width} {
  global core_margin site_width row_height pin_grid macro_halo bank_count macro_rows macros_per_bank
  global bank_macro_columns bank_macros range_width range_height cache_pairs cache_width cache_height macro_stack_gap
  global cache_channel south_strip north_strip_density lookup_cell_area

  set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-9))}]
  set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-9))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set x0 $core_margin
  set y0 $core_margin
  set x1 [expr {$x0 + $core_width}]
  set y1 [expr {$y0 + $core_height}]

  set north_strip [expr {ceil($lookup_cell_area / ($core_width * $north_strip_density) / $row_height) * $row_height}]
  set bank_width [expr {$core_width / ($bank_count / 2)}]
  set pitch [expr {$range_height + $macro_stack_gap}]
  set bank_height [expr {$macro_rows * $pitch - $macro_stack_gap}]
  set north_bottom [expr {floor(($y1 - $north_strip - $bank_height) / $pin_grid) * $pin_grid}]
  set south_bottom [expr {ceil(($y0 + $south_strip) / $pin_grid) * $pin_grid}]

  set places {}
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    set column [expr {$bank % ($bank_count / 2)}]
    set north [expr {$bank < $bank_count / 2}]
    set west_x [expr {$x0 + floor($column * $bank_width / $site_width + 1e-9) * $site_width}]
    if {$column == $bank_count / 2 - 1} {
      set east_x [expr {$x1 - $range_width}]
    } else {
      set east_x [expr {$x0 + floor(($column + 1) * $bank_width / $site_width + 1e-9) * $site_width - $range_width}]
    }
    dict set mouths $column [list [expr {$west_x + $range_width}] $east_x]
    set index 0
    foreach inst [dict get $bank_macros $bank] {
      set side [expr {$index / $macro_rows}]
      set level [expr {$index % $macro_rows}]
      if {$north} {
        set y [expr {$north_bottom + $level * $pitch}]
      } else {
        set y [expr {$south_bottom + $bank_height - $level * $pitch - $range_height}]
      }
      if {$side == 0} {
        dict set places [$inst getName] [list $west_x $y MY]
      } else {
        dict set places [$inst getName] [list $east_x $y R0]
      }
      incr index
    }
  }

  set channel_bottom [expr {$south_bottom + $bank_height}]
  set channel_top $north_bottom
  set cache_y [expr {round((($channel_bottom + $channel_top - $cache_height) / 2) / $pin_grid) * $pin_grid}]
  # The walk cache keeps every bank channel's mouth open. The last pair
  # faces across the mouth of the east bank column, tag west and data east,
  # and the pairs before it stand west of that mouth, facing across a
  # channel of their own, the data memory of each abutting the next pair's
  # pinless edge.
  lassign [dict get $mouths [expr {$bank_count / 2 - 1}]] mouth_west mouth_east
  lassign [dict get $mouths [expr {$bank_count / 2 - 2}]] - stretch_west
  lassign [lindex $cache_pairs end] tag data
  dict set places [$tag getName] [list [expr {$mouth_west - $cache_width}] $cache_y MY]
  dict set places [$data getName] [list $mouth_east $cache_y R0]
  set cache_x [expr {$mouth_west - $cache_width}]
  foreach pair [lreverse [lrange $cache_pairs 0 end-1]] {
    lassign $pair tag data
    set cache_x [expr {$cache_x - $cache_width}]
    dict set places [$data getName] [list $cache_x $cache_y R0]
    set cache_x [expr {$cache_x - $cache_channel - $cache_width}]
    dict set places [$tag getName] [list $cache_x $cache_y MY]
  }
  if {$cache_x - $macro_halo < $stretch_west} {
    error "the walk-cache pairs reach into the mouth of the next bank channel"
  }

  set boxes {}
  dict for {name place} $places {
    lassign $place x y orient
    set inst [[block] findInst $name]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    lappend boxes [list [expr {max($x0, $x - $macro_halo)}] [expr {max($y0, $y - $macro_halo)}] \
                        [expr {min($x1, $x + $width + $macro_halo)}] [expr {min($y1, $y + $height + $macro_halo)}]]
  }
  set blocked [union_area $boxes]

  return [dict create die [list [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
            core [list $x0 $y0 $x1 $y1] places $places blocked $blocked \
            free [expr {$core_width * $core_height - $blocked}] \
            bank_channel [expr {$bank_width - $bank_macro_columns * $range_width}] \
            central_channel [expr {$channel_top - $channel_bottom}] channel [list $channel_bottom $channel_top] \
            north_strip $north_strip]
}

# OUTLINE
if {[llength $frozen_die]} {
  lassign $frozen_die die_width die_height
  set layout [layout_for $die_height $die_width]
} else {
  set blocked [expr {[llength $range_macros] * $range_width * $range_height + [llength $cache_macros] * $cache_width * $cache_height}]
  for {set round 0} {$round < 8} {incr round} {
    set core_area [expr {$cell_area / $target_utilization + $blocked}]
    set b [expr {2 * $core_margin * ($aspect_ratio + 1)}]
    set c [expr {4 * $core_margin * $core_margin - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set layout [layout_for $die_height $die_width]
    set blocked [dict get $layout blocked]
  }
  # The macro field sets a least outline, which wins over the utilization.
  set central_needed [expr {$cache_height + 2 * $macro_halo}]
  while {[dict get $layout central_channel] < $central_needed || [dict get $layout bank_channel] < $min_bank_channel} {
    set taller [expr {max($central_needed - [dict get $layout central_channel], \
                          ($min_bank_channel - [dict get $layout bank_channel]) * ($bank_count / 2) / $aspect_ratio, 0)}]
    set die_height [expr {$die_height + $taller + $row_height}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set layout [layout_for $die_height $die_width]
  }
}
lassign [dict get $layout die] die_width die_height
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1

puts [format "Floorplan: cells %.1f um2, die %.3f x %.3f um (%.4f:1), free %.1f um2, utilization %.3f" \
        $cell_area $die_width $die_height [expr {$die_width / $die_height}] [dict get $layout free] \
        [expr {$cell_area / [dict get $layout free]}]]
puts [format "Floorplan: bank channel %.2f um, central channel %.2f um, north strip %.2f um" \
        [dict get $layout bank_channel] [dict get $layout central_channel] [dict get $layout north_strip]]
if {[dict get $layout bank_channel] < $min_bank_channel} {
  error "bank channel [dict get $layout bank_channel] um is under $min_bank_channel um"
}
if {[dict get $layout central_channel] < $cache_height + 2 * $macro_halo} {
  error "central channel [dict get $layout central_channel] um cannot hold the walk-cache macros"
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
source [file join $flow_dir tracks.tcl]

# MACRO PLACEMENT
dict for {name place} [dict get $layout places] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [concat $range_macros $cache_macros] { $inst setPlacementStatus FIRM }

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# RESERVED TRACKS AND POWER
source [file join $flow_dir pdn.tcl]

# PINS
source [file join $flow_dir pins.tcl]

# SCAN CELLS
swap_scan_flops

run_hook after_floorplan
save_stage 2_floorplan
