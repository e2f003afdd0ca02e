# Functional ECO 1 on the routed release database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the release database"
    }
    return $inst
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco1: the release database already has a net $name"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

proc eco_cell {master name near} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco1: cannot make $name of $master"
    }
    $cell setLocation {*}[$near getLocation]
    $cell setOrient [$near getOrient]
    $cell setPlacementStatus PLACED
    return $cell
}

# Note every cell's master and place, to count what the ECO changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

# Cells of the patch
set core_sync [eco_inst {u_core_reset_sync.stage_second$_DFF_P_}]
set cfg_sync [eco_inst {u_cfg_reset_sync.stage_second$_DFF_P_}]
set enable [eco_inst {u_regs.axi_enable$_DFF_P_}]
set core_tree [[$core_sync findITerm QN] getNet]
set cfg_tree [[$cfg_sync findITerm QN] getNet]
set enable_old [[$enable findITerm D] getNet]
set core_clock [[$core_sync findITerm CLK] getNet]
set cfg_clock [[$cfg_sync findITerm CLK] getNet]
puts "eco1: core reset tree [$core_tree getName], cfg reset tree [$cfg_tree getName],\
      slave enable [$enable_old getName]"

set core_invert [eco_cell INVx1_ASAP7_75t_R eco1_rst_sync_inverter $core_sync]
set core_hold [eco_cell SDFHx1_ASAP7_75t_R {rst_hold_n$_DFF_P_} $core_sync]
set hold_invert [eco_cell INVx1_ASAP7_75t_R eco1_rst_hold_inverter $core_sync]
set core_reset [eco_cell [[$core_sync getMaster] getName] {rst_n$_DFF_P_} $core_sync]
set cfg_invert [eco_cell INVx1_ASAP7_75t_R eco1_cfg_rst_sync_inverter $cfg_sync]
set cfg_hold [eco_cell [[$cfg_sync getMaster] getName] {cfg_rst_hold_n$_DFF_P_} $cfg_sync]
set enable_gate [eco_cell AND3x1_ASAP7_75t_R eco1_axi_enable_gate $enable]
set added [list $core_invert $core_hold $hold_invert $core_reset $cfg_invert $cfg_hold $enable_gate]

# Hold the core reset two core_clk edges behind its synchronizer
# The flops keep the true value, as synthesis maps them, and the second one's QN takes over the tree that the
# synchronizer drove.
set core_sync_inverted [eco_net rst_sync_qn]
set core_sync_true [eco_net rst_sync_n]
set core_hold_inverted [eco_net rst_hold_qn]
set core_hold_true [eco_net rst_hold_n]
eco_connect $core_sync QN $core_sync_inverted
eco_connect $core_invert A $core_sync_inverted
eco_connect $core_invert Y $core_sync_true
eco_connect $core_hold D $core_sync_true
eco_connect $core_hold QN $core_hold_inverted
eco_connect $hold_invert A $core_hold_inverted
eco_connect $hold_invert Y $core_hold_true
eco_connect $core_reset D $core_hold_true
eco_connect $core_reset QN $core_tree

# Hold the cfg reset one cfg_clk edge behind its synchronizer
set cfg_sync_inverted [eco_net cfg_rst_sync_qn]
set cfg_sync_true [eco_net cfg_rst_sync_n]
eco_connect $cfg_sync QN $cfg_sync_inverted
eco_connect $cfg_invert A $cfg_sync_inverted
eco_connect $cfg_invert Y $cfg_sync_true
eco_connect $cfg_hold D $cfg_sync_true
eco_connect $cfg_hold QN $cfg_tree

# Find the input of the old enable gate that the core reset tree drives, through buffers and inverters
proc eco_reaches {net tree} {
    for {set depth 0} {$depth < 12} {incr depth} {
        if {$net eq $tree} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set enable_driver [$enable_old getFirstOutput]
set core_term ""
foreach pin [[$enable_driver getInst] getITerms] {
    if {[$pin isInputSignal] && [eco_reaches [$pin getNet] $core_tree]} {
        set core_term [$pin getNet]
    }
}
if {$core_term eq ""} {
    error "eco1: no input of [[$enable_driver getInst] getName] comes from the core reset tree"
}
puts "eco1: core reset term of the slave enable [$core_term getName]"

# Close the slave on either synchronizer's output, and keep it closed while the core side is in reset
# The old enable also waited for the cfg reset as the slave's registers take it, which now comes a cfg_clk
# edge later, so the new gate takes the core term alone.
set enable_next [eco_net eco1_axi_enable_next]
eco_connect $enable_gate A $core_term
eco_connect $enable_gate B $core_sync_true
eco_connect $enable_gate C $cfg_sync_true
eco_connect $enable_gate Y $enable_next
eco_connect $enable D $enable_next

# Clock the new flops from their synchronizer's leaf and put them on its scan chain
# Each new flop follows its synchronizer in the chain: it shifts in the synchronizer's QN, and the tree that it
# now drives carries the chain on as it did.
foreach {flop sync} [list $core_hold $core_sync $core_reset $core_sync $cfg_hold $cfg_sync] {
    eco_connect $flop CLK [[$sync findITerm CLK] getNet]
    eco_connect $flop SE [[$sync findITerm SE] getNet]
}
eco_connect $core_hold SI $core_sync_inverted
eco_connect $core_reset SI $core_hold_inverted
eco_connect $cfg_hold SI $cfg_sync_inverted

# Make room for the new cells among the fill cells
# Only fill cells within reach of a new cell are removed, and the gaps are filled again after routing.
proc eco_clear_fill {cells reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach * $dbu}] [expr {[$box yMin] - $reach * $dbu}] \
                            [expr {[$box xMax] + $reach * $dbu}] [expr {[$box yMax] + $reach * $dbu}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Legalize the given cells with every other cell locked
proc eco_legalize {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Place the new cells beside their synchronizer or the slave's enable
set cleared [eco_clear_fill $added $::env(ECO_FILL_REACH)]
puts "eco1: [llength $added] cells added, $cleared fill cells removed around them"
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
eco_legalize $added
global_connect
foreach cell $added {
    lassign [$cell getLocation] x y
    puts [format "eco1: %s %s at %.3f %.3f um" [$cell getName] [[$cell getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the nets whose pins changed
proc eco_touched_nets {cells} {
    set nets {}
    foreach cell $cells {
        foreach pin [$cell getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc eco_route {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco1: [llength $nets] nets to route: [lsort [lmap net $nets {$net getName}]]"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter 64 -verbose 1 -or_seed 1
}

eco_route [eco_touched_nets $added]

# Extract the routed wires as the release flow does, and time them in both modes at both corners
proc eco_extract {name} {
    set routed_def $::env(OBJECTS_DIR)/$name.def
    set spef $::env(RESULTS_DIR)/$name.spef
    write_def $routed_def
    set commands [lmap lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {list read_lef $lef}]
    lappend commands [list read_def $routed_def]
    set rc_settings [open $::env(SET_RC_TCL)]
    set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_settings]]
    close $rc_settings
    foreach {-> via kilohms} $vias {
        lappend commands "\[\[ord::get_db_tech\] findLayer $via\] setResistance [format %g [expr {1000 * $kilohms}]]"
    }
    lappend commands "define_process_corner -ext_model_index 0 X" \
        [list extract_parasitics -ext_model_file $::env(RCX_RULES)] [list write_spef $spef]
    file delete $spef
    exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -threads $::env(NUM_CORES) \
        << "if {\[catch {\n[join $commands \n]\n} error\]} {\n    puts \"Error: \$error\"\n    exit 1\n}\nexit\n" \
        > $::env(LOG_DIR)/${name}_extract.log 2>@1
    if {![file exists $spef]} {
        error "eco1: no $spef, see $::env(LOG_DIR)/${name}_extract.log"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    source $::env(FLOW_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_enter_shift {} {
    set_case_analysis 1 [get_ports scan_mode]
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_clock_uncertainty -setup 21 [get_clocks scan_clk]
    set shift_inputs [get_ports * -filter "direction == input && name != scan_clk && name != scan_mode"]
    set scan_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_input_delay {*}$scan_outside -max 3000 $shift_inputs
    set_clock_groups -asynchronous -name shift_eco -group [get_clocks scan_clk] -group [get_clocks {core_clk cfg_clk}]
}

proc eco_leave_shift {} {
    unset_clock_groups -asynchronous -name shift_eco
    delete_clock [get_clocks scan_clk]
    set_case_analysis 0 [get_ports scan_mode]
    source $::env(FLOW_CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

# Worst slack of the paths into the patched cells, by mode and corner
# Each value is in ps, or "none" where no path is timed. The list runs mode, corner, setup, hold.
proc eco_slack {cells} {
    set ends {}
    foreach cell $cells {
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {D SI A B C}} {
                lappend ends "[$cell getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    set result {}
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            eco_enter_shift
        }
        foreach corner $::env(CORNERS) {
            set values [list $mode $corner]
            foreach delay {max min} {
                set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $ends] \
                               -group_path_count 1 -endpoint_path_count 1]
                lappend values [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            }
            lappend result $values
        }
        if {$mode eq "shift"} {
            eco_leave_shift
        }
    }
    return $result
}

proc eco_report {label cells} {
    set worst_hold {}
    foreach values [eco_slack $cells] {
        lassign $values mode corner setup hold
        puts "eco1: $label $mode $corner: patched paths setup $setup ps, hold $hold ps"
    }
}

eco_extract 5_eco_route
set watched [concat $added [list $enable]]
eco_report routed $watched

# Repair the patched paths only where they fall below the release flow's margins
# A general repair in shift mode would pad tap inputs that the release flow left to threshold swaps, so each
# mode is repaired only if one of its patched paths needs it.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repair_func 0
set repair_shift 0
set repair_setup 0
foreach values [eco_slack $watched] {
    lassign $values mode corner setup hold
    if {$hold ne "none" && $hold < $::env(ECO_HOLD_MARGIN)} {
        set repair_$mode 1
    }
    if {$setup ne "none" && $setup < 0} {
        set repair_setup 1
    }
}
set options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
global_route -start_incremental
if {$repair_func} {
    puts "eco1: repairing functional hold"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$options
}
if {$repair_shift} {
    puts "eco1: repairing shift-mode hold"
    eco_enter_shift
    repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) {*}$options
    eco_leave_shift
}
if {$repair_setup} {
    puts "eco1: repairing setup"
    repair_timing -setup -setup_margin 0
}

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
puts "eco1: [llength $repaired] cells added or resized by repair"
if {[llength $repaired]} {
    set cleared [eco_clear_fill $repaired $::env(ECO_FILL_REACH)]
    puts "eco1: $cleared fill cells removed around them"
    eco_legalize $repaired
    global_connect
    eco_route [eco_touched_nets $repaired]
    eco_extract 5_eco_route_repaired
    eco_report repaired $watched
} else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
}

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what the ECO changed against the release
set added_names {}
set resized_names {}
set moved_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    if {![dict exists $before $name]} {
        lappend added_names $name
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized_names $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved_names $name
    }
}
set new_nets [llength [lmap net [$block getNets] {expr {[dict exists $nets_before [$net getName]] ? [continue] : 1}}]]
puts "eco1: cells added [llength $added_names], resized [llength $resized_names], moved [llength $moved_names]\
      (fill cells aside), nets added $new_nets"
puts "eco1: added [lsort $added_names]"
puts "eco1: resized [lsort $resized_names]"
puts "eco1: moved [lsort $moved_names]"

# Report the chains as the stitching step does, traced from each scan input
proc eco_next_flop {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master] && $inst ni $seen} {
                lappend seen $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

set chain_flops 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set length 0
    set flop [eco_next_flop [$port getNet]]
    while {$flop ne ""} {
        incr length
        if {$length > 100000} {
            error "eco1: chain $chain does not end"
        }
        set flop [eco_next_flop [[$flop findITerm QN] getNet]]
    }
    lappend lengths $length
    incr chain_flops $length
}
set scan_flops [llength [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {$chain_flops != $scan_flops} {
    error "eco1: the chains hold $chain_flops flops of $scan_flops"
}
puts "scan_stitch: $scan_flops flops, traced after the ECO"
set chain 0
foreach length $lengths {
    puts "scan_stitch: chain $chain has $length flops"
    incr chain
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
