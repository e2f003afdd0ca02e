# Whole global route after the repairs of the global-route stage

# The repairs of this stage (design, timing and power) reroute only the nets that they change, without the
# extra rounds against congestion of a whole route, and left gcell edges one track over their adjusted
# capacity where the west ports meet the tracker band. A whole route of the repaired placement spreads
# those wires again. The guides in the database are the ones detailed routing follows.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::env(ROUTE_WHOLE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_whole.rpt
estimate_parasitics -global_routing
puts "route_whole: the repaired placement was routed again as a whole ($::env(ROUTE_WHOLE_ARGS))"
