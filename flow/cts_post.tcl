# Clock tree completion and repair

set block [ord::get_db_block]

# Keep the port buffers on the inputs, which setup and hold repair would otherwise
# take out of the port nets
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] in $clock_ports} continue
    foreach pin [[$port getNet] getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "cts_post: [llength $port_buffers] input port buffers held"

# Hang each SRAM on the clock net of the nearest clock gate of its own bank
# Almost every register of a bank sits behind a clock gate, so the net ahead of the gate is the nearest
# part of the register tree that runs free. The SRAM then reads out a little ahead of the registers that
# capture its data, which the 218 ps read needs.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst [string map {\\ ""} [$inst getName]]
    }
}
set hung {}
foreach name $::srams {
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set bank [lindex [split [string map {\\ ""} $name] .] 0]
    set nearest ""
    set distance 1e12
    foreach {gate gate_name} $gates {
        if {[string first "$bank." $gate_name] != 0} continue
        lassign [$gate getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest [[$gate findITerm CLK] getNet]
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 40 "no clock gate in $bank to hang $name on"
    }
    $clock_pin connect $nearest
    lappend hung $name [format "%.3f %.3f" [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
}

# Give each SRAM clock pin a buffer of its own beside the pin
# The pin takes 25 fF, several times a clock gate, and would slow the gates on that net.
estimate_parasitics -placement
foreach {name location} $hung {
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_CELL) -load_pins [get_pins "$name/clk"] -location $location \
        -buffer_name sram_clock
}
puts "cts_post: [llength $::srams] SRAM clock pins buffered ahead of their banks' clock gates"

# Time with the built tree and the port budgets that follow it
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of a clock at its registers, the SRAMs aside
proc insertion_delay {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 41 "no register clocked by $clock"
    }
    expr {$total / $count}
}

# Net that a clock port's mux drives
proc clock_root {clock} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach load [$port_net getITerms] {
        if {![$load isInputSignal]} continue
        foreach pin [[$load getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                return [$pin getNet]
            }
        }
    }
    utl::error FLW 42 "no clock root behind port $clock"
}

# Delay the earlier tree at its root until both reach the registers together
# Each buffer moves the tree by some 30 ps at the slow corner, so the loop also ends once the earlier tree
# has become the later one.
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set first ""
set added 0
while {$added < 40} {
    set core [insertion_delay core_clk]
    set cfg [insertion_delay cfg_clk]
    puts [format "cts_post: insertion delay core_clk %.1f, cfg_clk %.1f" $core $cfg]
    set early [expr {$core > $cfg ? "cfg_clk" : "core_clk"}]
    if {$first eq ""} {
        set first $early
    }
    if {abs($core - $cfg) <= $tolerance || $early ne $first} break
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [clock_root $early] -buffer_name clock_balance
    estimate_parasitics -placement
    incr added
}
if {abs($core - $cfg) > 2 * $tolerance} {
    utl::error FLW 43 [format "clock trees differ by %.1f after %d buffers" [expr {abs($core - $cfg)}] $added]
}
puts "cts_post: $added balance buffers"
report_clock_latency -digits 1

# Clock muxes of each tree, the tree builder's copies included
proc clock_muxes {tree} {
    set muxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*u_${tree}_clock_mux?u_select" [$inst getName]]} {
            lappend muxes [$inst getName]
        }
    }
    if {![llength $muxes]} {
        utl::error FLW 44 "no clock mux of the $tree tree"
    }
    return $muxes
}
proc mux_arrival {tree} {
    get_property [get_pins [lindex [clock_muxes $tree] 0]/Y] arrival_max_rise
}

# Put each select inverter beside its mux, and repair the select nets, which the case analysis hides
# The inverter comes from the RTL beside the scan_mode port, and would drive the whole way to the mux.
foreach tree {core cfg} {
    set mux [[ord::get_db_block] findInst [lindex [clock_muxes $tree] 0]]
    set inverter [[ord::get_db_block] findInst "u_${tree}_clock_mux.u_select_inverter"]
    if {$inverter eq "NULL"} {
        utl::error FLW 46 "no select inverter in the $tree clock mux"
    }
    $inverter setLocation {*}[$mux getLocation]
}
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# Drive the scan_clk inputs of the muxes with clock buffers
# Shift mode times the port paths from a register behind the muxes with the derates on both clock paths, so
# every picosecond ahead of the muxes costs their hold a tenth of one, and the weak slew repair buffer that
# drove both muxes left a slew that slowed them by another 13 ps (run 21).
set net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set resized 0
while {$net ne "NULL"} {
    set next "NULL"
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] ne $::env(SCAN_ROOT_CELL)} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell [$inst getName] $::env(SCAN_ROOT_CELL)
            $inst setDoNotTouch $held
            incr resized
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set next [$output getNet]
            }
        }
    }
    set net $next
}
puts "cts_post: $resized buffers ahead of the clock muxes resized to $::env(SCAN_ROOT_CELL)"
estimate_parasitics -placement

# Give scan_clk the same offset between the two muxes as the functional clocks have
# Below the muxes both modes share the trees, so shift paths between the trees then see the skew that
# functional hold repair covers. Each buffer moves the offset by some 25 ps, so the loop stops within half
# a step, and hold repair in shift mode takes the rest.
set func_offset [expr {[mux_arrival cfg] - [mux_arrival core]}]
set_case_analysis 1 [get_ports scan_mode]
unset_input_delay [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set error [expr {[mux_arrival cfg] - [mux_arrival core] - $func_offset}]
set early [expr {$error < 0 ? "cfg" : "core"}]
set step 0.0
set added 0
while {$added < 20 && abs($error) > $step / 2 && ($error < 0) == ($early eq "cfg")} {
    set pins [lmap mux [clock_muxes $early] {get_pins $mux/B1}]
    set location [[[ord::get_db_block] findInst [lindex [clock_muxes $early] 0]] getLocation]
    insert_buffer -buffer_cell $::env(SCAN_BALANCE_CELL) -load_pins $pins -buffer_name scan_balance \
        -location [lmap coordinate $location {expr {$coordinate / 1000.0}}]
    estimate_parasitics -placement
    set next [expr {[mux_arrival cfg] - [mux_arrival core] - $func_offset}]
    set step [expr {abs($next - $error)}]
    set error $next
    incr added
}
puts [format "cts_post: %d scan_clk balance buffers ahead of the %s mux, offset %.1f from the functional one" \
    $added $early $error]

# Repair hold in shift mode, with the scan enable free as in the functional constraints
# Inputs count from the mean arrival of scan_clk at the registers, as shift mode times them.
set shift_inputs [get_ports * -filter "direction == input && name != scan_clk && name != scan_mode"]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_clock_groups -asynchronous -name shift_repair -group [get_clocks scan_clk] -group [get_clocks {core_clk cfg_clk}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_clock_groups -asynchronous -name shift_repair
delete_clock [get_clocks scan_clk]

# Keep later repairs off the balanced scan_clk nets
set held {}
set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend held [$net getName]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [$inst getName]]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set_dont_touch [get_nets $held]
puts "cts_post: [llength $held] scan_clk nets held"

source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
