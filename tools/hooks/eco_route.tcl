# laypnr's follow_edits -detailed places the changed cells, routes the
# changed nets globally and in detail, and extracts them again.
set eco_result [follow_edits -detailed -route_args [list -bottom_routing_layer $::route_bottom_layer \
  -top_routing_layer $::route_top_layer -output_drc $::drc_report]]
puts "ECO route: $eco_result"
set ::eco_routed 1
