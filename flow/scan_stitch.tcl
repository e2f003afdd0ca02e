# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < 2 * $chains} {
    utl::error FLW 50 "only [llength $flops] scan flops for $chains chains"
}

# Find the first stages of the reset synchronizers: flops whose D comes from a reset port, directly or
# through the buffers and inverter pairs that placement put on the port
proc source_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set input [$pin getNet]
            }
        }
        set net $input
    }
    return ""
}
set first_stages {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[string match *rst_n [source_port [[$inst findITerm D] getNet]]]} {
        lappend first_stages $inst
    }
}
if {![llength $first_stages]} {
    utl::error FLW 53 "no synchronizer first stage found behind the reset ports"
}
puts "scan_stitch: [llength $flops] flops, [llength $first_stages] synchronizer first stages"

# Cut the flops into equal slices from west to east, one a chain
# Each chain runs north up the west half of its slice and back south down the east half, so that both
# ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $flops $first [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $middle $last]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    # Keep synchronizer first stages off both ends
    foreach end {0 end} inner {1 end-1} {
        if {[lindex $order $end] in $first_stages} {
            set held [lindex $order $end]
            lset order $end [lindex $order $inner]
            lset order $inner $held
        }
    }
    if {[lindex $order 0] in $first_stages || [lindex $order end] in $first_stages} {
        utl::error FLW 51 "chain $chain cannot keep a synchronizer first stage off its ends"
    }
    lappend orders $order
}

# Net on a flop's QN, made if the output is unused
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]"]
        $pin connect $net
    }
    return $net
}

# Remove a net's driver, and the drivers behind it, once they drive nothing else
proc remove_unused {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![[lindex $pins 0] isOutputSignal] || [llength [$net getBTerms]]} return
    set driver [[lindex $pins 0] getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unused $input
    }
}

# Drive a scan_out port from its chain through a buffer beside the port
# The RTL ties scan_out low, and that driver goes once it drives nothing else.
proc drive_port {block port net} {
    set port_net [$port getNet]
    set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[$port getId]"]
    set out_net [odb::dbNet_create $block "scan_out_net_[$port getId]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 3000}]
    $buffer setPlacementStatus PLACED
    if {$port_net ne "NULL"} {
        remove_unused $port_net
    }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set chain 0
foreach order $orders {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 52 "no scan ports for chain $chain"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $previous
    }
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $block $inst]
    }
    drive_port $block $out_port $previous
    puts "scan_stitch: chain $chain has [llength $order] flops"
    incr chain
}

# Connect the supplies of the new port buffers
global_connect
