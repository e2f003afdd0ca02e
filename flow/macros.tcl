# Bank SRAM placement

source [file join [file dirname [info script]] bank_array.tcl]
set array [bank_array]
lassign [dict get $array box] array_lx array_ly array_ux array_uy
puts [format "macros: bank array %.2f %.2f %.2f %.2f" $array_lx $array_ly $array_ux $array_uy]

# Place each pair facing its channel
dict for {bank places} [dict get $array banks] {
    set prefix "g_bank\[$bank\].u_bank"
    place_macro -macro_name "$prefix.u_signature.u_ram" -location [dict get $places signature] -orientation MY
    place_macro -macro_name "$prefix.u_meta.u_ram" -location [dict get $places meta] -orientation R0
}
puts "macros: [llength [dict keys [dict get $array banks]]] banks placed"

# Keep the channel mouths open for the wires into each channel
# The mouths between rows of banks open into the gap, which holds no rows, and those of the top row open
# into the tracker band.
dict for {bank places} [dict get $array banks] {
    lassign [dict get $places channel] channel_lx - channel_ux channel_uy
    set mouth [expr {$bank < 12 ? $::env(BANK_ROW_GAP) : $::env(CHANNEL_MOUTH)}]
    create_blockage -soft -region [list [expr {$channel_lx - 2}] $channel_uy [expr {$channel_ux + 2}] [expr {$channel_uy + $mouth}]]
}
puts "macros: soft blockages over [dict size [dict get $array banks]] channel mouths"

# Keep the mouth of the tap strip open too, where the strip's wires climb into the tracker band west of the
# array
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
create_blockage -soft -region [list $core_lx $array_uy $array_lx [expr {$array_uy + $::env(CHANNEL_MOUTH)}]]
puts [format "macros: soft blockage over the tap strip's mouth, x %.2f to %.2f um" $core_lx $array_lx]

# Keep the array's west edge open too, where wires from the tracker climb to M6 to cross the SRAMs, and the
# global router found the horizontal layers over their capacity with cells packed against the edge
create_blockage -soft -region [list [expr {$array_lx - $::env(ARRAY_EDGE_STRIP)}] $array_ly $array_lx $array_uy]
puts [format "macros: soft blockage along the array's west edge, %.1f um wide" $::env(ARRAY_EDGE_STRIP)]
