# Bank array geometry

# Return the array's box and each bank's macro places, in microns, for the core of this block.
# The array fills the south-east corner of the core, four banks wide and four high. Each bank is a
# mirrored pair: the signature SRAM on the west in MY and the meta SRAM on the east in R0, so that
# both pin edges face the channel between them. The rows of banks stand a small gap apart, because a wire
# to a pin at the corner of an SRAM is too close to an SRAM abutting above it.
proc bank_array {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_ux [expr {[$core xMax] / $dbu}]
    set core_ly [expr {[$core yMin] / $dbu}]
    set signature [[$block findInst "g_bank\[0\].u_bank.u_signature.u_ram"] getMaster]
    set meta [[$block findInst "g_bank\[0\].u_bank.u_meta.u_ram"] getMaster]
    set signature_width [expr {[$signature getWidth] / $dbu}]
    set meta_width [expr {[$meta getWidth] / $dbu}]
    set height [expr {[$signature getHeight] / $dbu}]
    set channel $::env(BANK_CHANNEL)
    set pitch [expr {$height + $::env(BANK_ROW_GAP)}]
    set bank_width [expr {$signature_width + $channel + $meta_width}]
    set lx [expr {$core_ux - 4 * $bank_width}]
    set banks {}
    for {set bank 0} {$bank < 16} {incr bank} {
        set x [expr {$lx + ($bank % 4) * $bank_width}]
        set y [expr {$core_ly + ($bank / 4) * $pitch}]
        set channel_lx [expr {$x + $signature_width}]
        dict set banks $bank [dict create \
            signature [list $x $y] \
            meta [list [expr {$channel_lx + $channel}] $y] \
            channel [list $channel_lx $y [expr {$channel_lx + $channel}] [expr {$y + $height}]]]
    }
    return [dict create box [list $lx $core_ly $core_ux [expr {$core_ly + 3 * $pitch + $height}]] \
        bank_width $bank_width height $height banks $banks]
}
