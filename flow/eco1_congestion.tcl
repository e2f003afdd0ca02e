# Whole global route of the ECO placement

# The ECO routes only the nets it changed, and an incremental route prints no congestion table. This session
# routes the patched placement as a whole with the release flow's settings, so that the overflow check reads
# the same table as for the release. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Take off the routed wires, which the global router would otherwise keep as blockages and route nothing
set taken 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "eco1_congestion: wires of $taken nets taken off"

# Remove the markers of earlier routes, which a route that stores none would report again
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::env(ROUTE_WHOLE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_whole.rpt
