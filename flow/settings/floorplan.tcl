# OUTLINE
set target_utilization 0.62
set aspect_ratio 1.4
set core_margin 2.16
# Die width and height in um once the outline is frozen; empty derives them.
set frozen_die {344.736 246.24}

# MACRO FIELD
set macro_halo 1.08
# Stacked memories keep a gap, since the router cannot reach the pin next
# to the seam of two abutting memories without touching the other one.
set macro_stack_gap 0.48
set bank_macro_columns 2
set min_bank_channel 14.0
set cache_channel 6.48
set south_strip 0.0
set north_strip_density 0.25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_min_distance 2
set clock_pin_span 20.0

# RESERVED TRACKS
set reserved_layer M7
set reserved_track_offset 0.016
set reserved_track_pitch 0.064
set reserved_every 3

# POWER GRID
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set mesh_pitch 5.4
set mesh_offset 0.9
set strap_m6_width 0.16
set strap_m8_width 1.2
set strap_m9 {width 1.2 spacing 4.2 pitch 10.8 offset 2.0}
set stack_step 0.768
set stack_landing 0.128
