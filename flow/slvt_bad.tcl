# Bad input for the SLVT share check: a copy of the layout database with every standard cell on its SLVT twin
# COUNT_DB names the database to copy and BAD_DB the copy to write. Taps, fill and SRAMs keep their masters,
# as the check leaves them out, and so do cells held with dont_touch, which the database refuses to change.

read_db $::env(COUNT_DB)
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$inst isDoNotTouch] || ![$inst swapMaster $twin]} {
        incr kept
        continue
    }
    incr swapped
}
if {$swapped == 0} {
    puts "slvt_bad: FAIL no cell of $::env(COUNT_DB) has an SLVT twin"
    exit 1
}
puts "slvt_bad: $swapped cells moved to their SLVT twin, $kept kept (no twin or dont_touch)"
write_db $::env(BAD_DB)
