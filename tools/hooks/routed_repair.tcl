# laypnr repairs on extracted wires in rounds, routing and extracting again
# after each and taking back a round that loses. Rounds for any gain were
# needed: without them the first round, 124 ps short, was judged too far
# from its target for new wires to pay.
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin $::repair_setup_margin \
  -hold_margin $::repair_hold_margin -extract_args [list -ext_model_file $::rcx_rules] \
  -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
finish_route
detailed_route -check_only -output_drc $::drc_report
set ::repair_done 1
