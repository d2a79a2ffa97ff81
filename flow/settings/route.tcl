# GLOBAL ROUTE
set route_signal_layers M2-M7
set route_clock_layers M5-M6
set layer_adjustment 0.10
set congestion_iterations 50

# DETAILED ROUTE
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64

# REPAIR ON THE ROUTED DATABASE
set repair_setup_margin 0
# Hold is repaired to 10 ps on the flow's extraction: on the trunk layout
# of commit ff8d191 a scan input path read +8.0 ps there and -0.7 ps at FF
# on the sign-off's, whose port nets carry more capacitance.
set repair_hold_margin 10
set repair_rounds 3

# CLOCK TRUNK ON THE ROUTED BLOCK
# Trunk levels 1 and 0 (the taps), then the gates, are sized again on the
# routed block's extraction, in up to three rounds each, until the mean of
# each gate's registers lies within the tolerance of the target (ps). The
# target sits at this quantile of the gates' means: the late ones stand at
# full size, so the rest are slowed toward them.
set routed_balance_levels {1 0 gate}
set routed_balance_rounds 3
set routed_balance_tolerance 4
set routed_balance_quantile 0.9
# Trunk buffers and taps may go this far below the tree stage's ladder,
# slowest first, since the early taps near the entry were at its foot.
set routed_balance_slower {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# A slowed cell whose loads see more clock slew than this (ps, slow corner,
# the flow's extraction) goes back up a step. Sign-off's limit is 60 ps at
# the typical corner, where the routed trunk read 0.72 times the slow
# corner's slew.
set routed_balance_slew_limit 75
# A trunk buffer or tap that can go no slower gets up to two of these ahead
# of its input, one for each step of delay (ps) that it is early.
set routed_delay_buffer BUFx2_ASAP7_75t_L
set routed_delay_step 15
# A gate of port registers later than this against the mean (ps, slow
# corner, late edge) gets a buffer of its own beside it, fed from its
# tap's input net, the one of these buffers that centres its registers
# best; with none that fits, it moves onto an earlier tap's net within
# the reach (um). Either way its registers must stay between the floor and
# this figure. The specification's window is -30 to +15 ps at the mean
# edge, and routing moves arrivals after a move by a few ps. Moves go in
# up to this many rounds, each routed, extracted and measured.
set routed_port_lift 11
set routed_port_floor -27
set routed_port_reach 40
set routed_port_rounds 4
set routed_port_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
