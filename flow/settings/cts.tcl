# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_max_skew 30
# Each memory's clock pin gets a buffer of its own (see attach_macro_clocks).
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Port register gates are moved up the tree while their registers lie more
# than the tolerance after the target, and never below the lowest, read on
# the slow corner's late edges on placement estimates (ps). Sign-off allows
# 45 ps either side of the mean at SS; routing moved offsets by up to 10 ps
# from these estimates.
set port_clock_target -5
set port_clock_tolerance 15
set port_clock_lowest -25
# No move may take a clock net's slew above this, read at the slow corner on
# placement estimates (ps). Sign-off's limit is 60 ps at the typical corner;
# the estimates read about 1.5 times the routed typical slew.
set port_clock_slew_limit 60
# Nor may it shift the arrival at any other load of the new net by more than
# this (ps), so that the branches below stay as the tree builder balanced them.
set port_clock_shift_limit 2

# REPAIR
set setup_margin 0
set hold_margin 4
set hold_buffer_percent 30
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
