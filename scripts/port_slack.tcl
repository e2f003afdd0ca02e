# Worst slack at every port

set stack $::env(STACK_DIR)
set design $::env(SLACK_DESIGN)
set kind $::env(SLACK_KIND)
set corner $::env(SLACK_CORNER)
set netlist $::env(SLACK_NETLIST)
set spef $::env(SLACK_SPEF)
set sdc $::env(SLACK_SDC)
set output $::env(SLACK_OUTPUT)
sta::set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "port_slack: FAIL: $message"
    exit 1
}

# Stop at once on an input that cannot be read
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}
if {$kind ni {plain signoff}} {
    fail "SLACK_KIND is $kind, expected plain or signoff"
}
if {$corner ni {SS TT FF}} {
    fail "no corner $corner, expected SS, TT or FF"
}
if {$kind eq "signoff" && [info commands ::ord::get_db] eq ""} {
    fail "the signoff kind needs OpenROAD, whose database tells the sign-off procedures the macros"
}
file delete $output

# Check that every command of a plain file is a constraint
# Each command runs in a safe interpreter that knows only constraint commands and object queries, so a
# procedure, a variable or a sourced file of the sign-off procedures stops the check at its line.
set constraint_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_mode
    set_wire_load_model
}
set object_queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
    get_nets get_pins get_ports
}
if {$kind eq "plain"} {
    proc accept {args} {
        return {}
    }
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        if {$command ni {rename list concat}} {
            $reader eval [list rename $command {}]
        }
    }
    $reader eval {rename rename {}}
    foreach command [concat $constraint_commands $object_queries] {
        $reader alias $command accept
    }
    set stream [open $sdc]
    set lines [split [read $stream] \n]
    close $stream
    set text ""
    set first 0
    set commands 0
    for {set at 0} {$at < [llength $lines]} {incr at} {
        if {$text eq ""} {
            set first [expr {$at + 1}]
        }
        append text [lindex $lines $at] \n
        if {![info complete $text]} continue
        if {[string trim $text] ne "" && ![string match #* [string trim $text]]} {
            if {[catch {$reader eval $text} message]} {
                fail "$sdc line $first is no plain constraint ($message): [string range [string trim $text] 0 99]"
            }
            incr commands
        }
        set text ""
    }
    if {$text ne ""} {
        fail "$sdc ends inside a command that starts on line $first"
    }
    if {!$commands} {
        fail "$sdc holds no command"
    }
    interp delete $reader
    puts "port_slack: $commands commands of $sdc are plain constraints"
}

# Read one corner's cells and the netlist
if {$kind eq "signoff"} {
    read_lef $stack/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $stack/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $stack/lef/fakeram_256x64.lef
    read_lef $stack/lef/fakeram7_256x34.lef
}
set lib_dir $stack/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_verilog $netlist
link_design $design
read_spef $spef
puts "port_slack: $kind constraints, $corner corner, $netlist, [file tail $spef]"

# Read the constraints
# The plain file is read as it stands, and any warning fails it. The mode's own file is sourced from the
# project's root with the clock trees built, and the session is then set up as sign-off sets up its own:
# clocks propagated, early and late derates together, recovery, removal and clock-gating checks on, and
# the parasitics read again, because the arrivals that the procedures asked for keep each net's reduced
# model.
if {$kind eq "plain"} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        fail "reading $sdc stopped: $message"
    }
    set warnings [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
    foreach line $warnings {
        puts "port_slack: FAIL: the timer warned on $sdc: $line"
    }
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings while reading $sdc"
    }
} else {
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "reading $sdc stopped: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $spef
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
puts "port_slack: clocks [join $clocks {, }]"

# Take each port's worst setup and hold slack
# A port's slack is that of its worst path, from an input or into an output. A port with no path reads
# none. The timer counts an input that drives nothing, or that case analysis holds constant, as an end of
# its own with a required time of 0, so such an input reads none too.
set ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output bidirect tristate}} {
        dict set ports [get_full_name $port] [list $port $direction]
    }
}
if {![dict size $ports]} {
    fail "$netlist has no port"
}
set stream [open $output.tmp w]
puts $stream "kind\t$kind"
puts $stream "corner\t$corner"
puts $stream "sdc\t$sdc"
puts $stream "clocks\t[join $clocks { }]"
set timed 0
foreach name [lsort [dict keys $ports]] {
    lassign [dict get $ports $name] port direction
    set pin [sta::get_port_pin $port]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loads [$edges has_next]
    $edges finish
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    set slacks {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) > 1e20 || $constant || ($direction eq "input" && !$loads)} {
            lappend slacks none
        } else {
            lappend slacks [format %.4f $slack]
        }
    }
    if {$slacks ne {none none}} {
        incr timed
    }
    puts $stream "port\t$name\t$direction\t[join $slacks \t]"
}
puts $stream "end\t[dict size $ports]"
close $stream
file rename -force $output.tmp $output

# Report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "port_slack: worst slack setup [format %.1f $setup], hold [format %.1f $hold]"
puts "port_slack: wrote $output, [dict size $ports] ports, $timed with a path"
if {!$timed} {
    fail "no port has a timed path"
}
