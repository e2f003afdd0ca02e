# Pin placement

source [file join [file dirname [info script]] bank_array.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# Spread ports evenly along an edge at a fixed x or y, on alternating layers
proc place_row {ports edge fixed start end layers} {
    set count [llength $ports]
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set at [expr {$start + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west          { set location [list $fixed $at] }
            north - south { set location [list $at $fixed] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Ports of a bus, lowest bit first
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Data tap order: each byte beside its DataCheck bit, then the header fields
proc data_tap {prefix} {
    set ports [list ${prefix}_valid]
    for {set byte 0} {$byte < 32} {incr byte} {
        lappend ports {*}[lrange [bus ${prefix}_data 256] [expr {8 * $byte}] [expr {8 * $byte + 7}]] "${prefix}_check\[$byte\]"
    }
    lappend ports {*}[bus ${prefix}_poison 4] {*}[bus ${prefix}_txnid 12] {*}[bus ${prefix}_srcid 11]
    lappend ports {*}[bus ${prefix}_dataid 2] {*}[bus ${prefix}_opcode 4] {*}[bus ${prefix}_resp 3]
    return $ports
}

# West edge: five tap bands, north to south
set bands [list \
    [data_tap dat_fil] \
    [concat req_valid [bus req_opcode 7] [bus req_size 3] [bus req_addr 40] [bus req_txnid 12] [bus req_srcid 11]] \
    [data_tap dat_wbk] \
    [concat snp_valid [bus snp_opcode 5] [bus snp_addr 40] [bus snp_txnid 12] [bus snp_srcid 11]] \
    [data_tap dat_snp]]
set west_count 0
foreach band $bands {
    incr west_count [llength $band]
}
set pitch [expr {($core_uy - $core_ly) / $west_count}]
set top $core_uy
foreach band $bands {
    set bottom [expr {$top - $pitch * [llength $band]}]
    place_row [lreverse $band] west $die_lx $bottom $top $::env(PIN_LAYERS_WEST)
    set top $bottom
}
puts [format "pins: %d west pins, %.3f um apart" $west_count $pitch]

# North edge: fault flags and the AXI4-Lite slave, over the north-east corner
set north [concat flt_data_err flt_poison_err \
    axi_awvalid axi_awready [bus axi_awaddr 12] [bus axi_awprot 3] \
    axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
    axi_bvalid axi_bready [bus axi_bresp 2] \
    axi_arvalid axi_arready [bus axi_araddr 12] [bus axi_arprot 3] \
    axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2]]
set north_end [expr {[$core xMax] / $dbu}]
set north_start [expr {$north_end - $::env(PIN_NORTH_PITCH) * [llength $north]}]
place_row $north north $die_uy $north_start $north_end $::env(PIN_LAYERS_NS)
puts "pins: [llength $north] north pins"

# South edge: a scan chain group at each channel mouth, clocks and resets at the one nearest the centre
set array [bank_array]
set centre [expr {($die_lx + $die_ux) / 2}]
set nearest 0
set distance $die_ux
set south_count 0
for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $array banks $column channel] channel_lx - channel_ux
    if {abs(($channel_lx + $channel_ux) / 2 - $centre) < $distance} {
        set distance [expr {abs(($channel_lx + $channel_ux) / 2 - $centre)}]
        set nearest $column
    }
}
for {set column 0} {$column < 4} {incr column} {
    set scan {}
    for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
        lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set ports $scan
    if {$column == $nearest} {
        set ports [concat [lrange $scan 0 3] core_rst_n scan_mode core_clk scan_clk cfg_clk scan_en cfg_rst_n [lrange $scan 4 end]]
    }
    lassign [dict get $array banks $column channel] channel_lx - channel_ux
    place_row $ports south $die_ly [expr {$channel_lx + 0.5}] [expr {$channel_ux - 0.5}] $::env(PIN_LAYERS_NS)
    incr south_count [llength $ports]
}
puts "pins: $south_count south pins, clocks at channel $nearest"
