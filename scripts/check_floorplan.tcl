# Floorplan check

# Inputs
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set counts_file $::env(CHECK_COUNTS)
set stack $::env(STACK_DIR)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# Instance names without the escapes that DEF adds
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc find_macro {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Read the flow settings
set settings {}
set channel [open $config_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {FLOOR_CORE_WIDTH FLOOR_CORE_HEIGHT FLOOR_MARGIN FLOOR_ASPECT MAX_ROUTING_LAYER BANK_CHANNEL MACRO_HALO} {
    if {![dict exists $settings $name]} {
        fail "$config_file sets no $name"
    }
}

# Read the synthesized cell area
set cell_area ""
set channel [open $counts_file r]
foreach line [split [read $channel] \n] {
    regexp {^cell_area_um2\s+([0-9.]+)$} $line -> cell_area
}
close $channel
if {$cell_area eq ""} {
    fail "$counts_file gives no cell_area_um2"
    set cell_area 0
}

# Read the layout
set_thread_count $::env(NUM_CORES)
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach lef [glob $stack/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $stack/lef/fakeram_256x64.lef
read_lef $stack/lef/fakeram7_256x34.lef
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $def_file"

# Utilization that results in the fixed outline
# It is reported and held to no figure, because the outline is fixed while the netlist may change.
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "note utilization %.2f%% (%.1f um2 cells and %.1f um2 macros over %.1f um2)" $utilization $cell_area $macro_area $core_area]

# Die and core against the layout settings, to the database unit
proc microns {box} {
    global dbu
    set values {}
    foreach value $box {
        lappend values [format %.3f [expr {$value / $dbu}]]
    }
    return [join $values " "]
}

if {[dict exists $settings FLOOR_CORE_WIDTH] && [dict exists $settings FLOOR_CORE_HEIGHT] && [dict exists $settings FLOOR_MARGIN]} {
    set margin [expr {round([dict get $settings FLOOR_MARGIN] * $dbu)}]
    set core_width [expr {round([dict get $settings FLOOR_CORE_WIDTH] * $dbu)}]
    set core_height [expr {round([dict get $settings FLOOR_CORE_HEIGHT] * $dbu)}]
    set wanted [dict create \
        die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
        core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]
    foreach {name box} [list die $die core $core] {
        set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$found ne [dict get $wanted $name]} {
            fail "$name [microns $found] um differs from the fixed outline [microns [dict get $wanted $name]] um"
        } else {
            pass [format "%s %.3f x %.3f um, the fixed outline" $name [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}]]
        }
    }
}

# Outline 1.25:1, long side west, within 1%
set aspect [dict get $settings FLOOR_ASPECT]
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dy]) / [$box dx]}]
    if {abs($ratio / $aspect - 1) > 0.01} {
        fail [format "%s height over width is %.4f, not %.2f" $name $ratio $aspect]
    } else {
        pass [format "%s height over width %.4f" $name $ratio]
    }
}

# Macro orientations and pin edges
# Every signal pin of both SRAMs lies on the west edge in R0, so the pin edge follows from the orientation.
set pin_edge [dict create R0 west MX west R180 east MY east]
set bad_orient 0
foreach inst $macros {
    set orient [$inst getOrient]
    if {![dict exists $pin_edge $orient]} {
        fail "[$inst getName] is placed $orient, not R0, R180, MX or MY"
        incr bad_orient
    }
}
if {!$bad_orient} {
    pass "[llength $macros] macros in R0, R180, MX or MY"
}

# Pin edges against backs
# For each pin edge, the nearest macro beyond it that overlaps in height must show its own pin edge.
set against 0
foreach inst $macros {
    if {![dict exists $pin_edge [$inst getOrient]]} continue
    set side [dict get $pin_edge [$inst getOrient]]
    set box [$inst getBBox]
    set nearest ""
    set gap ""
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance < 0} continue
        if {$gap eq "" || $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    if {$nearest eq "" || ![dict exists $pin_edge [$nearest getOrient]]} continue
    set facing [expr {$side eq "west" ? "east" : "west"}]
    if {[dict get $pin_edge [$nearest getOrient]] ne $facing} {
        fail [format "pin edge of %s lies %.2f um from the back of %s" [$inst getName] [expr {$gap / $dbu}] [$nearest getName]]
        incr against
    }
}
if {!$against} {
    pass "no pin edge faces a macro's back"
}

# Bank pairs facing across their channel
set pairs 0
set channel_width [dict get $settings BANK_CHANNEL]
foreach inst $macros {
    if {![regexp {^(g_bank\[\d+\]\.u_bank)\.u_signature\.u_ram$} [plain_name $inst] -> bank]} continue
    set meta [find_macro $block "$bank.u_meta.u_ram"]
    if {$meta eq "NULL"} {
        fail "$bank has no meta SRAM"
        continue
    }
    set west $inst
    set east $meta
    if {[[$meta getBBox] xMin] < [[$inst getBBox] xMin]} {
        set west $meta
        set east $inst
    }
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    set west_edge [expr {[dict exists $pin_edge [$west getOrient]] ? [dict get $pin_edge [$west getOrient]] : ""}]
    set east_edge [expr {[dict exists $pin_edge [$east getOrient]] ? [dict get $pin_edge [$east getOrient]] : ""}]
    if {$west_edge ne "east" || $east_edge ne "west" || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
        fail "$bank SRAMs do not face each other across a channel"
    } elseif {abs($gap - $channel_width) > 0.5} {
        fail [format "%s channel is %.2f um, not %.1f" $bank $gap $channel_width]
    } else {
        incr pairs
    }
}
if {$pairs} {
    pass "$pairs bank pairs face each other across $channel_width um channels"
}

# Keep-outs: no row within the halo of a macro, and a soft blockage over every channel mouth
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu) - 1}]
set close 0
set example ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - [$row_box xMax], [$row_box xMin] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [$row_box yMax], [$row_box yMin] - [$box yMax])}]
        if {max($dx, $dy) < $halo} {
            incr close
            set example "[$row getName] at [plain_name $inst]"
            break
        }
    }
}
if {$close} {
    fail "$close rows lie inside the halo of a macro, such as $example"
} else {
    pass "no row within [dict get $settings MACRO_HALO] um of a macro"
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set open_mouths 0
set mouths 0
foreach inst $macros {
    if {![regexp {^(g_bank\[\d+\]\.u_bank)\.u_signature\.u_ram$} [plain_name $inst] -> bank]} continue
    set meta [find_macro $block "$bank.u_meta.u_ram"]
    if {$meta eq "NULL"} continue
    set top [[$inst getBBox] yMax]
    set above 0
    foreach other $macros {
        if {[[$other getBBox] yMin] == $top && [[$other getBBox] xMax] > [[$inst getBBox] xMin] && [[$other getBBox] xMin] < [[$meta getBBox] xMax]} {
            set above 1
        }
    }
    if {$above} continue
    incr mouths
    set lx [expr {min([[$inst getBBox] xMax], [[$meta getBBox] xMax])}]
    set ux [expr {max([[$inst getBBox] xMin], [[$meta getBBox] xMin])}]
    set covered 0
    foreach box $soft {
        if {[$box xMin] <= $lx && [$box xMax] >= $ux && [$box yMin] <= $top && [$box yMax] > $top} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "the channel mouth of $bank has no soft blockage"
        incr open_mouths
    }
}
if {$mouths && !$open_mouths} {
    pass "soft blockages over all $mouths channel mouths"
}

# Pin sides and the order of the west bands
set expected_side {}
foreach {pattern side} {dat_* west req_* west snp_* west flt_* north axi_* north
                        core_clk south cfg_clk south scan_clk south core_rst_n south cfg_rst_n south scan_* south} {
    lappend expected_side $pattern $side
}
set misplaced 0
set bands {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $expected_side {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        fail "port $name has no expected side"
        incr misplaced
        continue
    }
    set box [$bterm getBBox]
    set found [lindex [lsort -integer -index 0 [list \
        [list [expr {[$box xMin] - [$die xMin]}] west] \
        [list [expr {[$die xMax] - [$box xMax]}] east] \
        [list [expr {[$die yMax] - [$box yMax]}] north] \
        [list [expr {[$box yMin] - [$die yMin]}] south]]] 0 1]
    if {$found ne $side} {
        fail "port $name is on the $found edge, not the $side edge"
        incr misplaced
    }
    if {$side eq "west"} {
        regexp {^(dat_fil|dat_wbk|dat_snp|req|snp)_} $name -> band
        dict lappend bands $band [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {!$misplaced} {
    pass "$ports ports on their edges"
}
set previous ""
set previous_low ""
set order {}
foreach band {dat_fil req dat_wbk snp dat_snp} {
    if {![dict exists $bands $band]} continue
    lappend order $band
    set heights [lsort -integer [dict get $bands $band]]
    set high [lindex $heights end]
    set low [lindex $heights 0]
    if {$previous ne "" && $high >= $previous_low} {
        fail "west band $band reaches above the bottom of band $previous"
    }
    set previous $band
    set previous_low $low
}
if {[dict size $bands]} {
    pass "west bands [join $order {, }] run north to south without overlap"
}

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$tech findLayer $max_layer] eq "NULL"} {
    fail "MAX_ROUTING_LAYER is $max_layer, which the reduced stack does not have"
} elseif {[[$tech findLayer $max_layer] getRoutingLevel] > $top_level} {
    fail "MAX_ROUTING_LAYER is $max_layer, above M7"
} else {
    pass "signals route up to $max_layer"
}
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_layers [$layer getName]
    }
}
if {[llength $high_layers]} {
    fail "the technology has routing layers above M7: $high_layers"
}
set high_shapes 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes} {
    fail "$high_shapes pin or supply shapes lie above M7"
} elseif {![llength $high_layers]} {
    pass "no layer, pin or supply shape above M7"
}

# Scan swap
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flip-flops have no scan input"
} else {
    pass "every flip-flop is a scan flop"
}

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
exit 0
