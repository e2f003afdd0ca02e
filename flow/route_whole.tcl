# Whole global route after the repairs of the global-route stage

# The repairs of this stage (design, timing and power) reroute only the nets that they change, without the
# extra rounds against congestion of a whole route, and left gcell edges one track over their adjusted
# capacity where the west ports meet the tracker band. A whole route of the repaired placement spreads
# those wires again. The guides in the database are the ones detailed routing follows.

# Read the edges over capacity, in microns
proc route_whole_edges {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set category [$block findMarkerCategory "Global route"]
    set boxes {}
    if {$category eq "NULL" || $category eq ""} {
        return $boxes
    }
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            set box [$marker getBBox]
            lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    if {[llength $boxes] != [$category getMarkerCount]} {
        error "route_whole: read [llength $boxes] of [$category getMarkerCount] congestion markers"
    }
    return $boxes
}

# Route the placement as a whole
# Remove the markers of earlier routes first, because a route that stores none writes the old ones into
# its congestion report.
proc route_whole_once {report} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::env(ROUTE_WHOLE_ARGS) -congestion_report_file $report
    return [route_whole_edges]
}

# Find the cells near a box
proc route_whole_cells_near {box reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set lx [expr {round(($x0 - $reach) * $dbu)}]
    set ly [expr {round(($y0 - $reach) * $dbu)}]
    set ux [expr {round(($x1 + $reach) * $dbu)}]
    set uy [expr {round(($y1 + $reach) * $dbu)}]
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set outline [$inst getBBox]
        if {[$outline xMax] < $lx || [$outline xMin] > $ux || [$outline yMax] < $ly || [$outline yMin] > $uy} {
            continue
        }
        lappend names [$inst getName]
    }
    return $names
}

set edges [route_whole_once $::env(REPORTS_DIR)/congestion_whole.rpt]

# Relieve the last edges over capacity
# An edge that stays over capacity lies among abutting gates whose own wires fill it. In the tracker band,
# seven nets of 19 to 31 pins meet a column of gates there. Legalize the cells around the edge with a site of
# room on each side, which takes local wires off the edge, and route the whole placement again.
set round 0
while {[llength $edges] > 0 && $round < $::env(ROUTE_RELIEF_ROUNDS)} {
    incr round
    set names {}
    foreach box $edges {
        lappend names {*}[route_whole_cells_near $box $::env(ROUTE_RELIEF_REACH)]
    }
    set names [lsort -unique $names]
    puts "route_whole: relief round $round: [llength $edges] gcell edges over capacity,\
          [llength $names] cells within $::env(ROUTE_RELIEF_REACH) um get $::env(ROUTE_RELIEF_PAD) sites each side"
    foreach name $names {
        set_placement_padding -instances $name -left $::env(ROUTE_RELIEF_PAD) -right $::env(ROUTE_RELIEF_PAD)
    }
    detailed_placement
    foreach name $names {
        set_placement_padding -instances $name -left 0 -right 0
    }
    set edges [route_whole_once $::env(REPORTS_DIR)/congestion_whole_relief$round.rpt]
}
estimate_parasitics -global_routing
puts "route_whole: the repaired placement was routed again as a whole ($::env(ROUTE_WHOLE_ARGS)),\
      $round relief rounds, [llength $edges] gcell edges over capacity"
