# Rows and tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap $::env(TAP_CELL_NAME)

# Cut rows around the macros and place taps
# The rows stop short of every macro edge by the halo, which keeps cells clear of the SRAM pins and leaves
# the router a margin along the array.
set halo $::env(MACRO_HALO)
cut_rows -endcap_master $tap -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# Count rows without a tap
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap} continue
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach cell $tapped {
        lassign $cell x y ux
        if {$y == [$box yMin] && $x >= [$box xMin] && $ux <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr bare
        puts "tapcell: row [$row getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] has no tap"
    }
}
puts "tapcell: [llength $tapped] taps, $bare rows without one"
