# Fixed outline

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

# Take the core from the settings, on whole sites and rows
# The outline was fixed at RTL freeze and does not follow the netlist, so a later netlist moves only the
# utilization.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set width_dbu [expr {round(double($::env(FLOOR_CORE_WIDTH)) * $dbu / $site_width) * $site_width}]
set height_dbu [expr {round(double($::env(FLOOR_CORE_HEIGHT)) * $dbu / $row_height) * $row_height}]
if {$width_dbu != round($::env(FLOOR_CORE_WIDTH) * $dbu) || $height_dbu != round($::env(FLOOR_CORE_HEIGHT) * $dbu)} {
    utl::warn FLW 4 [format "core %s x %s um is off the site and row grid, snapped to %.3f x %.3f um" \
        $::env(FLOOR_CORE_WIDTH) $::env(FLOOR_CORE_HEIGHT) [expr {double($width_dbu) / $dbu}] [expr {double($height_dbu) / $dbu}]]
}
set width [expr {double($width_dbu) / $dbu}]
set height [expr {double($height_dbu) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, height over width %.4f, utilization %.2f%%" \
    $cell_area $macro_area $width $height [expr {$height / $width}] [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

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
set margin_dbu [expr {round($::env(FLOOR_MARGIN) * $dbu)}]
set die_width [expr {$width_dbu + 2 * $margin_dbu}]
set die_height [expr {$height_dbu + 2 * $margin_dbu}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($margin_dbu) / $dbu}] [expr {double($margin_dbu) / $dbu}] \
    [expr {double($margin_dbu + $width_dbu) / $dbu}] [expr {double($margin_dbu + $height_dbu) / $dbu}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
