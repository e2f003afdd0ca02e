# SLVT share of the placed cells

read_db $::env(COUNT_DB)
set limit $::env(SLVT_LIMIT_PCT)

# Count standard cells by threshold voltage
# Taps, fill and decap carry no logic and are left out, as are the SRAMs.
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "count_vt: FAIL [$inst getName] is a [$master getName], of no known Vt"
        exit 1
    }
    dict incr counts $vt
    incr cells
}
if {$cells == 0} {
    puts "count_vt: FAIL no standard cells in $::env(COUNT_DB)"
    exit 1
}

# Report each share and hold SLVT to its limit
dict for {vt count} $counts {
    puts [format "count_vt: %-4s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "count_vt: FAIL SLVT is %.1f%% of %d cells, above %s%%" $share $cells $limit]
    exit 1
}
puts [format "count_vt: pass, SLVT is %.1f%% of %d cells, at most %s%%" $share $cells $limit]
