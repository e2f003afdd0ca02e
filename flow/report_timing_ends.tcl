# Timing ends of the routed design

set stack $::env(STACK_DIR)
set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "report_timing_ends: FAIL: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Gather the settings
set database [setting REPORT_DB ""]
set sdc [setting REPORT_SDC ""]
set mode [setting REPORT_MODE func]
set corners [setting REPORT_CORNERS "slow fast"]
set count [setting REPORT_COUNT 10]
set signoff [setting REPORT_SIGNOFF ""]
set output [setting REPORT_OUTPUT ""]
set order [setting REPORT_ORDER repair]
set corner_tags {slow SS typical TT fast FF}
if {$mode ni {func shift}} {
    fail "REPORT_MODE is $mode, not func or shift"
}
if {$order ni {repair signoff}} {
    fail "REPORT_ORDER is $order, not repair or signoff"
}
foreach corner $corners {
    if {![dict exists $corner_tags $corner]} {
        fail "unknown corner $corner in REPORT_CORNERS"
    }
}

# Pair each corner with its SPEF
# REPORT_SPEF holds one file, read once for every corner as the flow reads it, or CORNER=FILE pairs, each
# read for its own corner.
set spef_words [setting REPORT_SPEF ""]
set spefs {}
if {[llength $spef_words] == 1 && ![string match *=* $spef_words]} {
    set spefs [dict create all $spef_words]
} else {
    foreach word $spef_words {
        if {![regexp {^(\w+)=(.+)$} $word -> corner file] || $corner ni $corners} {
            fail "REPORT_SPEF entry '$word' names no loaded corner"
        }
        dict set spefs $corner $file
    }
    foreach corner $corners {
        if {![dict exists $spefs $corner]} {
            fail "REPORT_SPEF gives no file for the $corner corner"
        }
    }
}

# Stop at once on an input that cannot be read
if {$database eq "" || $sdc eq "" || ![dict size $spefs]} {
    fail "REPORT_DB, REPORT_SDC and REPORT_SPEF must all be given"
}
foreach file [concat [list $database $sdc] [dict values $spefs]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$signoff ne ""} {
    foreach corner $corners {
        set facts $signoff/timing/$mode/[dict get $corner_tags $corner]/sta.tsv
        if {![file readable $facts]} {
            fail "cannot read $facts"
        }
    }
}
puts "report_timing_ends: mode $mode, corners $corners, [file tail $database], [file tail $sdc], $order order"

# Read the cells of each corner
# The SRAMs have a typical view only, which serves at every corner.
define_corners {*}$corners
set lib_dir $stack/lib/NLDM
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
}
read_db $database

# Read each SPEF for its own corner, or one for every corner
proc read_parasitics {spefs} {
    dict for {corner file} $spefs {
        puts "report_timing_ends: parasitics for [expr {$corner eq "all" ? "every corner" : "the $corner corner"}]:\
              [file tail $file]"
        if {$corner eq "all"} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
    }
}

# Read the parasitics ahead of the constraints, as sign-off does
# REPORT_ORDER=repair reads the constraints first, as the routed repair of run 23 did, and so chooses the
# reference registers of the port delays on bare wires. REPORT_ORDER=signoff chooses them on the extracted wires.
if {$order eq "signoff"} {
    read_parasitics $spefs
}

# Read the constraints behind the built tree
set ::clock_tree_built 1
puts "report_timing_ends: constraints [file tail $sdc]"
source $sdc
set_propagated_clock [all_clocks]

# Take the routed hold repair's view of shift mode
# The flow's constraints leave scan_en free. The repair switches the clock muxes to scan_clk and times every
# input against it, and this does the same.
if {$mode eq "shift" && [setting REPORT_SHIFT_SETUP 0]} {
    puts "report_timing_ends: shift mode as the routed repair sets it up"
    set_case_analysis 1 [get_ports scan_mode]
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_clock_uncertainty -setup 21 [get_clocks scan_clk]
    set shift_inputs [get_ports * -filter "direction == input && name != scan_clk && name != scan_mode"]
    set scan_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_input_delay {*}$scan_outside -max 3000 $shift_inputs
    set_clock_groups -asynchronous -name shift_eco -group [get_clocks scan_clk] -group [get_clocks {core_clk cfg_clk}]
}

# Read the parasitics
read_parasitics $spefs

# Check that the parasitics belong to this layout
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no count of drivers without parasitics in: $annotation"
}
set net_count [llength [get_nets *]]
puts "report_timing_ends: $bare of $net_count nets without parasitics"
if {$bare > 0.01 * $net_count} {
    fail "$bare of $net_count nets have no parasitics"
}

# Slack of every end at each corner, in ps
proc end_slacks {side corner} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Slack of every end at one corner of sign-off, in ps
proc signoff_slacks {facts side} {
    set slacks {}
    set channel [open $facts]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        set name [string map {\\ {}} [lindex $fields 5]]
        set slack [expr {1000.0 * [lindex $fields 4]}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    close $channel
    return $slacks
}

# The worst ends of a dictionary of slacks, and one slack as printed
proc worst {slacks count} {
    lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]
}

proc figure {slacks name} {
    if {![dict exists $slacks $name]} {
        return "-"
    }
    format %.2f [dict get $slacks $name]
}

# Write every end and print the worst, corner by corner
if {$output ne ""} {
    set table [open $output w]
}
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach {side check} {max setup min hold} {
        puts "report_timing_ends: $check ends at the $corner corner"
        set flow [end_slacks $side $corner]
        if {![dict size $flow]} {
            fail "no $check end is timed at the $corner corner"
        }
        if {$output ne ""} {
            dict for {name slack} $flow {
                puts $table [join [list $mode $tag $check $name [format %.3f $slack]] \t]
            }
        }
        puts [format "report_timing_ends: %s %s %s, %d ends, worst %.2f ps" $mode $tag $check [dict size $flow] \
                  [lindex [worst $flow 1] 1]]

        # Worst ends of this session, and of sign-off where its folder is given
        if {$signoff eq ""} {
            puts [format "%-72s %10s" "$check end ($tag, $mode)" flow]
            foreach {name slack} [worst $flow $count] {
                puts [format "%-72s %10.2f" $name $slack]
            }
            continue
        }
        set judged [signoff_slacks $signoff/timing/$mode/$tag/sta.tsv $side]
        if {![dict size $judged]} {
            fail "sign-off lists no $check end for $mode at $tag"
        }
        set missing 0
        dict for {name slack} $judged {
            if {![dict exists $flow $name]} {
                incr missing
            }
        }
        puts "report_timing_ends: $missing of [dict size $judged] sign-off $check ends are not timed here"
        foreach {title ranking} [list "worst at sign-off" $judged "worst in this session" $flow] {
            puts ""
            puts [format "%-72s %10s %10s %10s" "$check end ($tag, $mode, $title)" flow sign-off difference]
            foreach {name slack} [worst $ranking $count] {
                set here [figure $flow $name]
                set there [figure $judged $name]
                set difference -
                if {$here ne "-" && $there ne "-"} {
                    set difference [format %.2f [expr {$here - $there}]]
                }
                puts [format "%-72s %10s %10s %10s" $name $here $there $difference]
            }
        }
        puts ""
    }
}
if {$output ne ""} {
    close $table
    puts "report_timing_ends: every end's slack in $output"
}
puts "report_timing_ends: done"
