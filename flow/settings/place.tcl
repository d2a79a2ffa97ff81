# GLOBAL PLACEMENT
set place_density 0.72
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 32
set scan_band 10.0
set scan_sync_pattern *stage1*

# REPAIR
set max_fanout 32
set setup_margin 0

# LIMITS FOR THE FLOORPLAN CHECK
set max_utilization 0.80
set max_chain_length 1000
