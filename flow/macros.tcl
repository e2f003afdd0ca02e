# Bank SRAM placement

source [file join [file dirname [info script]] bank_array.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set array [bank_array]
lassign [dict get $array box] array_lx array_ly array_ux array_uy
puts [format "macros: bank array %.2f %.2f %.2f %.2f" $array_lx $array_ly $array_ux $array_uy]

# Place each pair facing its channel
dict for {bank places} [dict get $array banks] {
    set prefix "g_bank\[$bank\].u_bank"
    place_macro -macro_name "$prefix.u_signature.u_ram" -location [dict get $places signature] -orientation MY
    place_macro -macro_name "$prefix.u_meta.u_ram" -location [dict get $places meta] -orientation R0
}

# Give every macro its halo
# The pin edge keeps a margin for the hold buffers in front of the pins, and the array's outer edges keep
# one towards the logic. Backs and stacked edges abut another macro and need none.
set halo_pin [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
set halo_outer [expr {round($::env(MACRO_HALO_OUTER) * $dbu)}]
set array_lx_dbu [expr {round($array_lx * $dbu)}]
set array_uy_dbu [expr {round($array_uy * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        utl::error FLW 10 "[$inst getName] is not in the bank array"
    }
    set box [$inst getBBox]
    set left [expr {[$inst getOrient] eq "R0" ? $halo_pin : 0}]
    set right [expr {[$inst getOrient] eq "MY" ? $halo_pin : 0}]
    if {[$box xMin] <= $array_lx_dbu} {
        set left $halo_outer
    }
    set top [expr {[$box yMax] >= $array_uy_dbu ? $halo_outer : 0}]
    odb::dbBox_create $inst $left 0 $right $top
}
puts "macros: [llength [dict keys [dict get $array banks]]] banks placed"

# Keep the channel mouths open for the wires into each channel
set mouth $::env(CHANNEL_MOUTH)
foreach column {0 1 2 3} {
    lassign [dict get $array banks [expr {12 + $column}] channel] channel_lx - channel_ux channel_uy
    create_blockage -soft -region [list [expr {$channel_lx - 2}] $channel_uy [expr {$channel_ux + 2}] [expr {$channel_uy + $mouth}]]
}
puts "macros: soft blockages over 4 channel mouths"
