# Hold repair on the routed design

set block [ord::get_db_block]

# Time the routed wires with the flow's own constraints
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 1

# Note each cell and its master, to find what repair adds or resizes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold in the functional mode
# With both corners loaded, the reference register of the port delays reads some 25 ps earlier at the fast
# corner than the one that sign-off picks at that corner alone, so the inputs get that credit here. Without
# it the repair padded the snoop-tap inputs by 37 ps and cost them 60 ps of setup (run 18).
set_input_delay {*}$core_outside -min $::env(ECO_INPUT_CREDIT) [get_ports {dat_* req_* snp_* scan_in*}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Shift mode gets no repair here. Its remaining misses are on the tap inputs, where a hold buffer that the fast
# corner needs costs several times its delay at the slow corner, and the functional setup budget of those
# inputs has no room for it (run 19).
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "route_eco: [llength $changed] cells added or resized"

# Legalize only the changed cells
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Route again the nets whose pins were added or moved
set nets {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_eco: [llength $nets] nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
