# Core size from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Snap the core to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {sqrt($core_area / $aspect)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {round($aspect * $width / $row_height) * $row_height}]
puts [format "floorplan: core %.3f x %.3f um, height over width %.4f, utilization %.2f%%" \
    $width $height [expr {$height / $width}] [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Leave room for the bank array and the tap strip
set signature [$block findInst "g_bank\[0\].u_bank.u_signature.u_ram"]
set meta [$block findInst "g_bank\[0\].u_bank.u_meta.u_ram"]
if {$signature eq "NULL" || $meta eq "NULL"} {
    utl::error FLW 3 "the SRAMs of bank 0 are not in the netlist"
}
set bank_width [expr {double([[$signature getMaster] getWidth] + [[$meta getMaster] getWidth]) / $dbu + $::env(BANK_CHANNEL)}]
set array_width [expr {4 * $bank_width}]
set array_height [expr {4.0 * [[$signature getMaster] getHeight] / $dbu + 3 * $::env(BANK_ROW_GAP)}]
if {$width < $array_width + $::env(TAP_STRIP)} {
    utl::error FLW 1 [format "core width %.2f um leaves no tap strip beside the %.2f um bank array" $width $array_width]
}
if {$height < $array_height + 20} {
    utl::error FLW 2 [format "core height %.2f um leaves no tracker band above the %.2f um bank array" $height $array_height]
}

# Die and core
set margin $::env(FLOOR_MARGIN)
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
