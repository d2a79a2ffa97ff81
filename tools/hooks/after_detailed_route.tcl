# The router's own finishing pass mends the markers that its iterations
# leave, and its check then rewrites the report that the flow counts.
finish_route
detailed_route -check_only -output_drc $::drc_report
