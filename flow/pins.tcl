proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

# NORTH: LOOKUP PORTS IN CORE ORDER
set port_span [expr {$die_width / 8}]
for {set port 0} {$port < 8} {incr port} {
  set from [expr {$port * $port_span + $pin_min_distance}]
  set to [expr {($port + 1) * $port_span - $pin_min_distance}]
  set_io_pin_constraint -pin_names [ports_matching [list lk${port}_*]] -region top:$from-$to
}

# EAST: READ LINK, WEST: MAINTENANCE AND RING
lassign [dict get $layout channel] channel_from channel_to
set_io_pin_constraint -pin_names [ports_matching {rd_*}] -region right:$channel_from-$channel_to
set_io_pin_constraint -pin_names [ports_matching {mnt_* ring_*}] -region left:$channel_from-$channel_to

# SOUTH: CLOCK, RESET AND SCAN
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region bottom:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks
