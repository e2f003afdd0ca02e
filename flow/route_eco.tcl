# Hold repair on the routed design

set block [ord::get_db_block]
set ::clock_tree_built 1

# Extract the routed wires as sign-off does
# The router's own extraction finds 13% more wire capacitance than OpenRCX with the same rules, and on it the
# repair read the worst scan paths at the fast corner up to 3 ps better than sign-off (run 23). OpenRCX
# therefore extracts a DEF of the routed design here, with the via resistances of the platform's RC settings,
# which the technology LEF lacks.
set routed_def $::env(OBJECTS_DIR)/5_2_route_eco.def
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_def $routed_def
set commands [lmap lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {list read_lef $lef}]
lappend commands [list read_def $routed_def]
set rc_settings [open $::env(SET_RC_TCL)]
set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_settings]]
close $rc_settings
if {![llength $vias]} {
    error "route_eco: $::env(SET_RC_TCL) gives no via resistance"
}
foreach {-> via kilohms} $vias {
    lappend commands "\[\[ord::get_db_tech\] findLayer $via\] setResistance [format %g [expr {1000 * $kilohms}]]"
}
lappend commands "define_process_corner -ext_model_index 0 X" \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] [list write_spef $spef]
file delete $spef
puts "route_eco: extracting [file tail $routed_def] into [file tail $spef]"
exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -threads $::env(NUM_CORES) \
    << "if {\[catch {\n[join $commands \n]\n} error\]} {\n    puts \"Error: \$error\"\n    exit 1\n}\nexit\n" \
    > $::env(LOG_DIR)/5_2_route_extract.log 2>@1
if {![file exists $spef]} {
    error "route_eco: no $spef, see $::env(LOG_DIR)/5_2_route_extract.log"
}

# Read the extraction for each corner
# ASAP7 has one set of rules, so both corners read the same file.
proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Time the routed wires with the flow's own constraints
# The constraints come between two reads of the extraction, as at sign-off, so that the port delays count from
# registers chosen on the extracted tree.
read_extraction $spef
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_extraction $spef
report_worst_slack -min -digits 1

# Note each cell and its master, to find what repair adds or resizes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold in the functional mode
# Timed so, hold at the fast corner read within 0.2 ps of sign-off between registers, but up to 1.6 ps better
# on the tap inputs and 0.8 ps better at the write data of one SRAM (run 23 and its trials). The margins cover
# that.
foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 5 -endpoint_path_count 1] {
    puts [format "route_eco: functional input path to %s, hold slack %.1f ps" \
              [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
# Take the repair's own options, if any, from the tool set-up
set options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$options

# Shift mode gets no general repair here: a hold buffer that the fast corner needs on a tap input costs
# several times its delay at the slow corner, and repair in both modes padded the snoop-tap inputs and cost
# them 51.6 ps of functional setup (run 19). Its few input paths below the margin instead get slower
# threshold cells, one at a time, on the cells of the path whose functional setup slack has room.
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The next slower threshold of a cell, or nothing
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set slower [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $slower] ne "NULL"} {
                return $slower
            }
        }
    }
    return ""
}

proc enter_shift {} {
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

proc leave_shift {} {
    unset_clock_groups -asynchronous -name shift_eco
    delete_clock [get_clocks scan_clk]
    set_case_analysis 0 [get_ports scan_mode]
    source $::env(FLOW_CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

# The input paths of shift mode below the margin, with the cells on each
proc shift_input_misses {} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SHIFT_HOLD_MARGIN)] {
        if {![[get_property $path startpoint] is_top_level_port]} continue
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
            lappend cells [sta::sta_to_db_inst [$pin instance]] [get_full_name $pin]
        }
        lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells
    }
    return $misses
}

# Report the worst input paths of shift mode as the repair sees them
enter_shift
foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 5 -endpoint_path_count 1] {
    puts [format "route_eco: shift input path to %s, hold slack %.1f ps" \
              [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
leave_shift

set swaps 0
for {set round 1} {$round <= $::env(ECO_SHIFT_ROUNDS)} {incr round} {
    enter_shift
    set misses [shift_input_misses]
    leave_shift
    puts "route_eco: shift round $round, [expr {[llength $misses] / 3}] input paths below\
          $::env(ECO_SHIFT_HOLD_MARGIN) ps"
    if {![llength $misses]} break
    set swapped 0
    foreach {end slack cells} $misses {
        # The cell of the path with the most functional setup slack at its output
        set best ""
        set best_slack $::env(ECO_SWAP_SETUP_KEEP)
        foreach {inst pin} $cells {
            if {[$inst isDoNotTouch] || [slower_master [[$inst getMaster] getName]] eq ""} continue
            set setup [get_property [get_pins $pin] slack_max]
            if {$setup > $best_slack} {
                set best $inst
                set best_pin $pin
                set best_slack $setup
            }
        }
        if {$best eq ""} {
            puts [format "route_eco: %s at %.1f ps has no cell with setup room" $end $slack]
            continue
        }
        set from [[$best getMaster] getName]
        set to [slower_master $from]
        replace_cell [$best getName] $to
        set after [get_property [get_pins $best_pin] slack_max]
        if {$after < $::env(ECO_SWAP_SETUP_KEEP)} {
            replace_cell [$best getName] $from
            puts [format "route_eco: %s %s to %s left setup %.1f ps, taken back" [$best getName] $from $to $after]
            continue
        }
        puts [format "route_eco: %s at %.1f ps: %s %s to %s, setup %.1f to %.1f ps" $end $slack \
                  [$best getName] $from $to $best_slack $after]
        incr swapped
    }
    incr swaps $swapped
    if {!$swapped} break
}
enter_shift
set left [shift_input_misses]
leave_shift
puts "route_eco: $swaps threshold swaps for shift-mode input hold, [expr {[llength $left] / 3}] paths still below"
foreach {end slack cells} $left {
    puts [format "route_eco: left %s at %.1f ps" $end $slack]
}

# Input paths of the functional mode below the setup margin get faster threshold cells where shift-mode hold
# keeps its margin. Hold repair pads the reset inputs for shift mode, and in run 25 that padding took
# the core reset's one-period bound 1.3 ps below zero at sign-off.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $faster] ne "NULL"} {
                return $faster
            }
        }
    }
    return ""
}

proc shift_hold_at {pin} {
    enter_shift
    set slack [get_property [get_pins $pin] slack_min]
    leave_shift
    return $slack
}

set setup_swaps 0
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 100 -endpoint_path_count 1                   -slack_max $::env(ECO_INPUT_SETUP_MARGIN)] {
    set end [get_full_name [get_property $path endpoint]]
    puts [format "route_eco: functional input path to %s, setup slack %.1f ps" $end [get_property $path slack]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set from [[$inst getMaster] getName]
        set to [faster_master $from]
        if {[$inst isDoNotTouch] || $to eq ""} continue
        set setup [get_property [get_pins $end] slack_max]
        if {$setup >= $::env(ECO_INPUT_SETUP_MARGIN)} break
        replace_cell [$inst getName] $to
        set after [get_property [get_pins $end] slack_max]
        set hold [shift_hold_at $end]
        if {$after <= $setup || $hold < $::env(ECO_SHIFT_HOLD_MARGIN)} {
            replace_cell [$inst getName] $from
            puts [format "route_eco: %s %s to %s left shift hold %.1f ps, taken back" [$inst getName] $from $to $hold]
            continue
        }
        puts [format "route_eco: %s: %s %s to %s, setup %.1f to %.1f ps, shift hold %.1f ps" $end \
                  [$inst getName] $from $to $setup $after $hold]
        incr setup_swaps
    }
}
puts "route_eco: $setup_swaps threshold swaps for functional input setup"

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
