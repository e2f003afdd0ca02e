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
set mouth $::env(CHANNEL_MOUTH)
foreach column {0 1 2 3} {
    lassign [dict get $array banks [expr {12 + $column}] channel] channel_lx - channel_ux channel_uy
    create_blockage -soft -region [list [expr {$channel_lx - 2}] $channel_uy [expr {$channel_ux + 2}] [expr {$channel_uy + $mouth}]]
}
puts "macros: soft blockages over 4 channel mouths"
