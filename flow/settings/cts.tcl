# CLOCK TRUNK
# With the trunk on, clk is built by script to a fixed depth and the tree
# builder builds ring_clk alone (run record of the designed clock trunk).
set clock_trunk 1
set trunk_entry_buffer BUFx24_ASAP7_75t_SL
# By level above the gates, taps first.
set trunk_level_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_tap_size 16
# A gate farther from its tap than the reach (um) moves onto a tap at most
# half as far that drives fewer gates than the tap size.
set trunk_tap_reach 20
set trunk_gate_buffer BUFx6f_ASAP7_75t_L
set trunk_leaf_size 24
set trunk_leaf_span 25
set trunk_min_channel 10.0
# Trunk nets driven from this level up, and the entry's, route on a wide
# rule: 0.12 um on M5 and 0.16 um on M6, five tracks' width from the
# layers' width tables, keeping 0.072 um to their neighbours as the
# layers' spacing tables ask of wide wires. Empty: none.
set trunk_wide_level 2
set trunk_wide_widths {M5 0.12 M6 0.16}
set trunk_wide_spacings {M5 0.072 M6 0.072}
set macro_clock_level 2
set trunk_memory_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer_gap 1.5
# Taps and gates are resized along these ladders, slowest first, until their
# registers lie within the tolerance of the mean (ps).
set trunk_ladders {
  {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set trunk_balance_rounds 8
set trunk_balance_tolerance 5
set trunk_balance_quantile 0.7
# Level 3 stays at full size: slowed there, it made the memories hung on
# level 2 later with the registers, which the levels below balance anyway.
set trunk_balance_top 2
# Port registers aim this far from the mean (ps), inside the
# specification's window of -30 to +15 ps.
set trunk_input_port_offset -15
set trunk_output_port_offset -8
# Gate cell by the registers it drives, each 2 um of wire counted as one.
set trunk_gate_sizes {12 ICGx2_ASAP7_75t_L 20 ICGx3_ASAP7_75t_L 30 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}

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
