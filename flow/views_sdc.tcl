# Plain constraints of one mode

set stack $::env(STACK_DIR)
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set source_sdc [file normalize $::env(VIEWS_MODE_SDC)]
set arrivals_output $::env(VIEWS_ARRIVALS)
set output [expr {[info exists ::env(VIEWS_OUTPUT)] ? $::env(VIEWS_OUTPUT) : ""}]
set other_arrivals [expr {[info exists ::env(VIEWS_OTHER_ARRIVALS)] ? $::env(VIEWS_OTHER_ARRIVALS) : ""}]
sta::set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "views_sdc: FAIL: $message"
    exit 1
}

# Stop at once on an input that cannot be read
foreach file [concat [list $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $source_sdc] $other_arrivals] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}
if {$corner ni {SS TT FF}} {
    fail "no corner $corner, expected SS, TT or FF"
}
file delete $arrivals_output
if {$output ne ""} {
    file delete $output
}

# Read the reduced stack, one corner's cells, the routed design and its parasitics
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $stack/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $stack/lef/fakeram_256x64.lef
read_lef $stack/lef/fakeram7_256x34.lef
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
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)
puts "views_sdc: $mode mode, $corner corner, $::env(VIEWS_DEF), [file tail $::env(VIEWS_SPEF)]"

# Record every constraint command as it runs
# Each call is kept with its arguments after substitution, so that a procedure's result or a computed
# delay reaches the file as the value that the timer was given. Calls made inside a recorded command
# are not kept again.
set constraint_commands {
    create_clock create_generated_clock delete_clock delete_generated_clock group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_wire_load_mode set_wire_load_model
    unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
    unset_disable_timing unset_input_delay unset_output_delay unset_path_exceptions
    unset_propagated_clock unset_timing_derate
}
set ::recorded {}
set ::recording_depth 0
set ::writer_script [file normalize [info script]]
set ::project_root [file normalize [pwd]]

# Find the project file and line that led to the current call
proc calling_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
        set file [file normalize [dict get $frame file]]
        if {$file eq $::writer_script || [string first $::project_root/ $file] != 0} continue
        return [list $file [dict get $frame line]]
    }
    return {}
}

# The timer reads each frame's command as a list to find an exception's file and line, so no command
# of this procedure may fail to parse as one.
proc record_call {command real args} {
    if {$::recording_depth == 0} {
        lappend ::recorded [list $command $args [calling_site]]
    }
    incr ::recording_depth
    set status [catch {uplevel 1 [linsert $args 0 $real]} result options]
    incr ::recording_depth -1
    return -options $options $result
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    set real [namespace origin ::$command]
    if {$real eq "::$command"} {
        rename ::$command ::real_$command
        set real ::real_$command
    } else {
        rename ::$command {}
    }
    interp alias {} ::$command {} ::record_call $command $real
}

# Read the mode's constraints as sign-off reads them
# The SDC is sourced from the project's root with the clock trees built, so that the sign-off procedures
# propagate the clocks and put each port's delay against the clock pin nearest the registers' mean
# arrival at this corner. The parasitics are then read again, as sign-off does before it times.
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $source_sdc]} message]} {
    fail "reading $source_sdc stopped: $message"
}

# Propagate every clock, and write that right after the clocks
# The sign-off procedures propagate them through the timer's own command, which is not recorded.
set clocks_end 0
for {set at 0} {$at < [llength $::recorded]} {incr at} {
    if {[lindex $::recorded $at 0] in {create_clock create_generated_clock}} {
        set clocks_end [expr {$at + 1}]
    }
}
set before [llength $::recorded]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set ::recorded [concat [lrange $::recorded 0 $clocks_end-1] [lrange $::recorded $before end] \
                       [lrange $::recorded $clocks_end $before-1]]
read_spef $::env(VIEWS_SPEF)
puts "views_sdc: [llength $::recorded] constraint commands from $source_sdc"
if {![llength $::recorded]} {
    fail "$source_sdc set no constraint"
}

# Find the reference pin of each clock
proc clock_of {arguments} {
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {[sta::is_object $clock]} {
        set clock [get_name $clock]
    }
    return $clock
}
set references {}
foreach call $::recorded {
    set arguments [lindex $call 1]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} continue
    set clock [clock_of $arguments]
    set pin [get_full_name [lindex $arguments $at+1]]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        fail "$clock has two reference pins, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}

# Measure the early and late rising edge of each clock at every register outside the SRAMs
# The arrivals are searched first, since reading a register's paths does not start the search.
sta::worst_slack_cmd max
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}
set arrivals {}
set pin_objects {}
foreach pin [all_registers -clock_pins] {
    if {[get_name [[$pin instance] cell]] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    dict set pin_objects $name $pin
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $arrivals $clock $name $side]} {
                set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $name $side]]
            }
            dict set arrivals $clock $name $side $time
        }
        $paths finish
    }
}

# Keep the pins with both an early and a late arrival
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        if {![dict exists $times min] || ![dict exists $times max]} {
            dict unset arrivals $clock $pin
        }
    }
}
dict for {clock pin} $references {
    if {![dict exists $arrivals $clock $pin]} {
        fail "the reference pin $pin of $clock has no early and late arrival of its rising edge"
    }
}

# Write this corner's measurement
set stream [open $arrivals_output.tmp w]
puts $stream "corner\t$corner"
set lines 0
dict for {clock pin} $references {
    puts $stream "reference\t$clock\t$pin"
}
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        puts $stream "arrival\t$clock\t$pin\t[format %.4f [dict get $times min]]\t[format %.4f [dict get $times max]]"
        incr lines
    }
}
puts $stream "end\t$lines"
close $stream
file rename -force $arrivals_output.tmp $arrivals_output
dict for {clock pin} $references {
    puts "views_sdc: $corner reference pin of $clock: $pin"
}
puts "views_sdc: wrote $arrivals_output, $lines clock pins"
if {$output eq ""} {
    exit 0
}

# Read the other corners' measurements
set corner_references [dict create $corner $references]
set corner_arrivals [dict create $corner $arrivals]
foreach file $other_arrivals {
    set stream [open $file]
    set other ""
    set count -1
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            corner { set other [lindex $fields 1] }
            reference { dict set corner_references $other [lindex $fields 1] [lindex $fields 2] }
            arrival {
                lassign $fields -> clock pin early late
                dict set corner_arrivals $other $clock $pin [dict create min $early max $late]
            }
            end { set count [lindex $fields 1] }
            "" {}
            default { fail "$file: line not understood: $line" }
        }
    }
    close $stream
    if {$other eq "" || $count < 0} {
        fail "$file is not a complete measurement"
    }
    puts "views_sdc: read $file, the $other corner"
}

# Choose one reference pin and one shift for all corners
# At each corner sign-off takes the pin nearest that corner's mean, and these differ. A plain file holds
# one pin per clock, so it takes the pin whose early and late arrivals at every corner differ from those
# of sign-off's own pin there by the most nearly constant amount, and shifts the delays that count from
# it by the middle of that range. In shift mode only the registers outside the clock gates have a rising
# arrival in this session, so the pin nearest sign-off's own pins may still be more than a picosecond
# away from them.
set chosen {}
set shifts {}
set gaps {}
dict for {clock pin} $references {
    set best {}
    dict for {candidate times} [dict get $arrivals $clock] {
        set low Inf
        set high -Inf
        dict for {other other_references} $corner_references {
            if {![dict exists $other_references $clock]} {
                fail "the $other corner has no reference pin for $clock"
            }
            set target [dict get $other_references $clock]
            if {![dict exists $corner_arrivals $other $clock $target]} {
                fail "the $other corner measured no arrival at its reference pin $target"
            }
            set other_arrivals_of_clock [dict get $corner_arrivals $other $clock]
            if {![dict exists $other_arrivals_of_clock $candidate]} {
                set low Inf
                break
            }
            foreach side {min max} {
                set offset [expr {[dict get $other_arrivals_of_clock $candidate $side] - \
                                  [dict get $other_arrivals_of_clock $target $side]}]
                set low [expr {min($low, $offset)}]
                set high [expr {max($high, $offset)}]
            }
        }
        if {$low ne "Inf"} {
            lappend best [list [expr {($high - $low) / 2}] $candidate [expr {($high + $low) / 2}]]
        }
    }
    if {![llength $best]} {
        fail "no clock pin of $clock is measured at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] gap pin shift
    dict set chosen $clock [dict get $pin_objects $pin]
    dict set shifts $clock $shift
    dict set gaps $clock $gap
    set own [lmap {other other_references} $corner_references { string cat $other " " [dict get $other_references $clock] }]
    puts "views_sdc: $clock reference pin $pin, delays shifted by [format %.3f $shift] ps, then [format %.3f $gap] ps at most from the arrivals of [join $own {, }]"
}

# Turn an argument back into text
# Objects become queries by full name, lib cells without their library, so that the file serves the
# libraries of every corner. Computed times are rounded to 0.1 fs.
proc object_query {objects} {
    set names {}
    foreach object $objects {
        set type [sta::object_type $object]
        switch $type {
            Port { set query get_ports; set name [get_full_name $object] }
            Pin { set query get_pins; set name [get_full_name $object] }
            Instance { set query get_cells; set name [get_full_name $object] }
            Net { set query get_nets; set name [get_full_name $object] }
            Clock { set query get_clocks; set name [get_name $object] }
            LibertyCell { set query get_lib_cells; set name */[get_name $object] }
            LibertyPort { set query get_lib_pins; set name */[get_name [$object cell]]/[get_name $object] }
            default { fail "no query for an object of type $type" }
        }
        if {![regexp {^[^\s{}\\"]+$} $name]} {
            set name [list $name]
        }
        dict lappend names $query $name
    }
    set queries {}
    dict for {query list} $names {
        lappend queries "\[$query [wrap_names $list]\]"
    }
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[concat [join $queries { }]\]"
}

proc wrap_names {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length $line] + [string length $name] > 100} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "{[join $lines " \\\n    "]}"
}

proc is_object_list {value} {
    if {[catch {llength $value} count] || $count == 0} {
        return 0
    }
    foreach item $value {
        if {![sta::is_object $item]} {
            return 0
        }
    }
    return 1
}

proc argument_text {value} {
    if {[is_object_list $value]} {
        return [object_query $value]
    }
    if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
        set value [format %.4f $value]
        return [regsub {\.?0+$} $value {}]
    }
    return [list $value]
}

# Find the comments above a line of the source
# A command takes the comments of its paragraph that stand above it and were not written yet.
set ::source_lines {}
set ::written_comments {}
proc source_paragraph {site} {
    if {![llength $site]} {
        return [list writer {}]
    }
    lassign $site file line
    if {![dict exists $::source_lines $file]} {
        set stream [open $file]
        dict set ::source_lines $file [split [read $stream] \n]
        close $stream
    }
    set lines [dict get $::source_lines $file]
    set start [expr {$line - 1}]
    while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} {
        incr start -1
    }
    set text {}
    for {set at $start} {$at < $line - 1} {incr at} {
        set comment [string trim [lindex $lines $at]]
        if {![string match #* $comment] || [dict exists $::written_comments $file,$at]} continue
        dict set ::written_comments $file,$at 1
        lappend text $comment
    }
    return [list $file,$start $text]
}

# Shift a port delay that counts from the reference pin
# A pin that the clock reaches later by the shift needs that much less input delay and more output delay.
proc shifted_delay {command delay shift} {
    if {![string is double -strict $delay]} {
        fail "$command with a reference pin has no delay before its ports: $delay"
    }
    switch -- $command {
        set_input_delay { return [expr {$delay - $shift}] }
        set_output_delay { return [expr {$delay + $shift}] }
        default { fail "$command has a reference pin, and no rule shifts its delay" }
    }
}

# Write the file
# The numbers are in the libraries' units, which the file states, so that a timer with other units
# refuses it.
set time_unit [string map {1e-12 ps 1e-09 ns} [format %.0e [sta::unit_scale time]]]
set capacitance_unit [string map {1e-15 fF 1e-12 pF} [format %.0e [sta::unit_scale capacitance]]]
if {$time_unit ni {ps ns} || $capacitance_unit ni {fF pF}} {
    fail "unexpected library units: time $time_unit, capacitance $capacitance_unit"
}
set stream [open $output.tmp w]
puts $stream "# $design $mode mode, plain constraints"
puts $stream "# Written from $::env(VIEWS_DEF) by reading [string map [list $::project_root/ {}] $source_sdc]"
puts $stream "# with the clock trees built and the sign-off procedures resolved. Delays given as numbers count"
puts $stream "# from the mean clock arrival at $corner. Each reference pin was chosen for its early and late arrivals,"
puts $stream "# and the delays that count from it are shifted so that they come this close to those of the pins"
puts $stream "# that sign-off takes at [join [dict keys $corner_references] { and }]:"
dict for {clock gap} $gaps {
    puts $stream "#   $clock, [format %.3f $gap] ps, with the delays shifted by [format %.3f [dict get $shifts $clock]] ps"
}
puts $stream ""
puts $stream "set_units -time $time_unit -capacitance $capacitance_unit"
puts $stream ""
puts $stream "# Analysis"
puts $stream "# Early and late derates apply together, as in sign-off's timing."
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
set written 0
set paragraph ""
foreach call $::recorded {
    lassign $call command arguments site
    lassign [source_paragraph $site] start comments
    if {$start ne $paragraph} {
        puts $stream ""
        if {$start eq "writer"} {
            puts $stream "# Clocks through the built trees"
        }
    }
    set paragraph $start
    if {[llength $comments]} {
        puts $stream [join $comments \n]
    }
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [clock_of $arguments]
        lset arguments $at+1 [dict get $chosen $clock]
        lset arguments end-1 [shifted_delay $command [lindex $arguments end-1] [dict get $shifts $clock]]
    }
    puts $stream [join [lmap argument [concat [list $command] $arguments] {argument_text $argument}] " "]
    incr written
}
close $stream
file rename -force $output.tmp $output
puts "views_sdc: wrote $output, $written commands, [file size $output] bytes"
