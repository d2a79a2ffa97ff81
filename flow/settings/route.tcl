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
set repair_hold_margin 8
set repair_rounds 3
