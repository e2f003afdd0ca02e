# Placement report

set stack $::env(STACK_DIR)
set_thread_count $::env(NUM_CORES)
set lib_dir $stack/lib/NLDM

# Read the slow corner and the placed design
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $stack/setRC.tcl
estimate_parasitics -placement

# Timing at the slow corner
puts "report_place: [file tail $::env(REPORT_SDC)] at SS, placement parasitics, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -fields {fanout} -digits 1

# Cell density by region
source [file join [file dirname [info script]] bank_array.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set array [bank_array]
lassign [dict get $array box] array_lx array_ly array_ux array_uy
set strip_ux [expr {$core_lx + $::env(TAP_STRIP)}]
set corner_lx [expr {$core_ux - $::env(CORNER_WIDTH)}]
set corner_ly [expr {$core_uy - $::env(CORNER_HEIGHT)}]
set regions [list \
    "west strip" [list [list $core_lx $core_ly $strip_ux $core_uy]] \
    "tracker band" [list [list $strip_ux $array_uy $corner_lx $core_uy] [list $corner_lx $array_uy $core_ux $corner_ly]] \
    "west of the array" [list [list $strip_ux $core_ly $array_lx $array_uy]] \
    "north-east corner" [list [list $corner_lx $corner_ly $core_ux $core_uy]]]
for {set bank 0} {$bank < 16} {incr bank} {
    lappend regions "channel $bank" [list [dict get $array banks $bank channel]]
}

# Add up cell area and free row area in each region
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts [format "%-20s %10s %10s %8s" region "cells um2" "rows um2" density]
foreach {name boxes} $regions {
    set used 0.0
    set free 0.0
    foreach box $boxes {
        foreach cell $cells {
            set used [expr {$used + [overlap $box $cell]}]
        }
        foreach row $rows {
            set free [expr {$free + [overlap $box $row]}]
        }
    }
    puts [format "%-20s %10.1f %10.1f %7.1f%%" $name $used $free [expr {$free > 0 ? 100 * $used / $free : 0}]]
}
