# Clock crossings and clock mux inputs of the routed design

set stack $::env(STACK_DIR)
set corner $::env(CROSS_CORNER)
set mode $::env(CROSS_MODE)
set sdc constraints/redstart_dpc.$mode.sdc
set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "report_crossings: FAIL: $message"
    exit 1
}

# Stop at once on an input that cannot be read
foreach file [list $::env(CROSS_DEF) $::env(CROSS_SPEF) $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "report_crossings: $corner corner, mode $mode, [file tail $::env(CROSS_DEF)], [file tail $::env(CROSS_SPEF)]"

# Read the reduced stack
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $stack/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    read_lef $stack/lef/$macro.lef
}

# Read the cells of one corner
# The SRAMs have a typical view only, which serves at both corners.
set lib_dir $stack/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# Read the routed design, its parasitics and the constraints of the mode
read_def $::env(CROSS_DEF)
read_spef $::env(CROSS_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no count of drivers without parasitics in: $annotation"
}
set net_count [llength [get_nets *]]
if {$bare > 0.01 * $net_count} {
    fail "$bare of $net_count nets have no parasitics in [file tail $::env(CROSS_SPEF)]"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst slack of the paths from one clock to another, in ps
proc crossing_slack {from to side} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $side path from $from to $to"
    }
    get_property [lindex $paths 0] slack
}

# Report the crossings in the functional mode
if {$mode eq "func"} {
    foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
        set setup [crossing_slack $from $to max]
        set hold [crossing_slack $from $to min]
        puts [format "report_crossings: %s to %s: setup %.1f ps, hold %.1f ps" $from $to $setup $hold]
        dict set slacks $from:$to [list $setup $hold]
    }

    # A late cfg_clk edge takes from the hold into cfg_clk and the setup out of it, an early one the others
    set late [expr {min([lindex [dict get $slacks core_clk:cfg_clk] 1], [lindex [dict get $slacks cfg_clk:core_clk] 0])}]
    set early [expr {min([lindex [dict get $slacks core_clk:cfg_clk] 0], [lindex [dict get $slacks cfg_clk:core_clk] 1])}]
    puts [format "report_crossings: cfg_clk may arrive %.1f ps late or %.1f ps early at this corner" $late $early]
}

# Report the arrival at the clock mux inputs
foreach mux {u_core_clock_mux u_cfg_clock_mux} {
    set cell [get_cells -quiet "$mux.u_select"]
    if {![llength $cell]} {
        fail "no cell $mux.u_select"
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} continue
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        if {![llength $clocks]} continue
        puts [format "report_crossings: %s at %s: %.1f ps" [join $clocks ,] [get_full_name $pin] $arrival]
    }
}
