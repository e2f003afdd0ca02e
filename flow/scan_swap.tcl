# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    utl::error FLW 20 "the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]

# Collect the flops first, since the loop below changes the instance list
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 21 "[$inst getName] is a $name, which has no scan twin"
    }
}

# Replace each flop by its SDFH twin under the same name
# SDFH has QN only, as DFFHQN has, so the stored value keeps its polarity. SI follows D until the chains
# are stitched, so the flop loads D whatever scan_en is.
set swapped 0
foreach entry $flops {
    lassign $entry old twin
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        utl::error FLW 22 "no master $twin for [$old getName]"
    }
    set name [$old getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$new findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$new findITerm SI] connect [dict get $nets D]
    [$new findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, SE on [$scan_en_net getName]"
