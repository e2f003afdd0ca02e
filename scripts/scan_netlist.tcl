#!/usr/bin/env tclsh
# Scan netlist for simulation

proc fail {message} {
    puts "scan_netlist: FAIL: $message"
    exit 1
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
    puts "usage: scan_netlist.tcl NETLIST LOG_DIR OUT_DIR ?broken?"
    exit 2
}
lassign $argv netlist log_dir out_dir variant
if {$variant ni {"" broken}} {
    fail "unknown variant $variant"
}

# Read the routed netlist
if {![file readable $netlist]} {
    fail "no netlist at $netlist"
}
set netlist_time [file mtime $netlist]
set channel [open $netlist]
set text [read $channel]
close $channel
puts "scan_netlist: read [file size $netlist] bytes of $netlist"

if {![regexp {output\s+\[(\d+):0\]\s+scan_out;} $text -> top_bit]} {
    fail "the netlist has no scan_out bus"
}
set chains [expr {$top_bit + 1}]
set flop_count [regexp -all -line {^\s*SDFH\w+\s} $text]
puts "scan_netlist: $flop_count scan flops, $chains scan_out ports"

# Take the chain lengths from the stitching step's own report in the flow log
set reports {}
foreach log [lsort [glob -nocomplain -directory $log_dir *.log]] {
    set channel [open $log]
    set log_text [read $channel]
    close $channel
    if {[string match "*scan_stitch: chain *" $log_text]} {
        lappend reports $log $log_text
    }
}
if {[llength $reports] != 2} {
    fail "expected the chain report in exactly one log under $log_dir, found [expr {[llength $reports] / 2}]"
}
lassign $reports log log_text
puts "scan_netlist: chain report from $log"

# A log newer than the netlist means that a flow run is rewriting the results
if {[file mtime $log] > $netlist_time} {
    fail "$log is newer than $netlist, so the netlist is not from the run that stitched these chains"
}

set lengths {}
foreach {-> chain length} [regexp -all -inline -line {^scan_stitch: chain (\d+) has (\d+) flops$} $log_text] {
    if {[dict exists $lengths $chain]} {
        fail "chain $chain is reported twice"
    }
    dict set lengths $chain $length
}
if {![regexp -line {^scan_stitch: (\d+) flops,} $log_text -> stitched]} {
    fail "the log has no total of stitched flops"
}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "the log reports no length for chain $chain"
    }
    incr total [dict get $lengths $chain]
}
if {[dict size $lengths] != $chains} {
    fail "the log reports [dict size $lengths] chains, the netlist has $chains scan_out ports"
}
if {$total != $stitched || $total != $flop_count} {
    fail "the chains hold $total flops, the log stitched $stitched and the netlist has $flop_count"
}

# Map every Vt to the RVT models, the only ones the platform ships
set mapped [regsub -all -line {^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1_ASAP7_75t_R\2} text]
puts "scan_netlist: $mapped instances mapped to RVT models"

# Statement of the instance that drives a net, and the name of its output pin
proc driver {net} {
    foreach pin {QN Y} {
        set at [string first ".$pin\($net\)" $::text]
        if {$at >= 0} {
            set start [expr {[string last ";\n" $::text $at] + 2}]
            set end [string first ";\n" $::text $at]
            return [list [string range $::text $start $end] $pin]
        }
    }
    fail "no cell drives net $net"
}

# Net on one pin of an instance statement, an escaped name with the space that ends it
proc pin_net {statement pin} {
    if {![regexp [format {\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)} $pin] $statement -> net]} {
        fail "no pin $pin in: $statement"
    }
    return $net
}

# Assignment of a scan_out port and the net it takes
# Where a cell drives the port directly, its output moves to a new net that an assignment passes to the
# port, so that every change below works on an assignment.
proc output_assign {chain} {
    set pattern [format {^\s*assign scan_out\[%d\] = (\\\S+ |[^\s;]+)\s*;} $chain]
    if {![regexp -line $pattern $::text line net]} {
        set net "scan_chain_end_$chain"
        lassign [driver "scan_out\[$chain\]"] statement pin
        reconnect $statement $pin $net
        set end [string last "endmodule" $::text]
        set ::text "[string range $::text 0 [expr {$end - 1}]] wire $net;\n assign scan_out\[$chain\] = $net;\n[string range $::text $end end]"
        regexp -line $pattern $::text line net
    }
    return [list $line $net]
}

# Trace a chain back from its scan_out port through buffers and inverters, last flop first
proc last_flops {chain count} {
    set net [lindex [output_assign $chain] 1]
    set flops {}
    while {[llength $flops] < $count} {
        lassign [driver $net] statement pin
        regexp {^\s*(\S+)\s+(\S+)} $statement -> master name
        if {[string match SDFH* $master]} {
            lappend flops [list $name [pin_net $statement SI] $statement]
            set net [pin_net $statement SI]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [pin_net $statement A]
        } else {
            fail "chain $chain passes $master $name"
        }
    }
    return $flops
}

# Replace the net on one pin of an instance
proc reconnect {statement pin net} {
    set old [pin_net $statement $pin]
    set new [string map [list ".$pin\($old" ".$pin\($net"] $statement]
    set at [string first $statement $::text]
    set ::text [string replace $::text $at [expr {$at + [string length $statement] - 1}] $new]
}

# Damage four chains in ways that the simulation must tell apart
if {$variant eq "broken"} {
    # Swap the outputs of chains 1 and 2
    lassign [output_assign 1] line_one net_one
    lassign [output_assign 2] line_two net_two
    set text [string map [list $line_one " assign scan_out\[1\] = $net_two;" \
                               $line_two " assign scan_out\[2\] = $net_one;"] $text]
    puts "scan_netlist: broken: scan_out\[1\] and scan_out\[2\] swapped"

    # Invert the output of chain 5
    lassign [output_assign 5] line net
    set text [string map [list $line " assign scan_out\[5\] = ~$net;"] $text]
    puts "scan_netlist: broken: scan_out\[5\] inverted"

    # Tie the SI pin of the third flop from the end of chain 7 low
    lassign [lindex [last_flops 7 3] 2] name net statement
    reconnect $statement SI "1'b0"
    puts "scan_netlist: broken: SI of $name on chain 7 tied low"

    # Connect the last flop of chain 9 to the input of the third, which drops two flops
    lassign [last_flops 9 3] last - third
    reconnect [lindex $last 2] SI [lindex $third 1]
    puts "scan_netlist: broken: chain 9 skips the two flops before [lindex $last 0]"
}

# Write the netlist and the expected chains
file mkdir $out_dir
set channel [open [file join $out_dir redstart_dpc.v] w]
puts -nonewline $channel $text
close $channel

set channel [open [file join $out_dir scan_chains.svh] w]
puts $channel "// Chains as stitched, from [file tail $log]"
puts $channel "localparam int CHAINS = $chains;"
set values [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $values {, }]};"
close $channel
puts "scan_netlist: wrote $out_dir with chain lengths [join $values { }]"
