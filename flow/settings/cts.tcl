# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_max_skew 30
# Port register gates are moved up the tree to bring their registers this
# far from the clock's mean arrival, and none earlier than the lowest.
set port_clock_target -5
set port_clock_lowest -30

# REPAIR
set setup_margin 0
set hold_margin 4
set hold_buffer_percent 30
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
