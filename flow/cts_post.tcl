# Clock tree completion and repair

set block [ord::get_db_block]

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

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
