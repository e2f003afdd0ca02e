# Clock report of the routed design

set stack $::env(STACK_DIR)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set_thread_count $::env(NUM_CORES)
set failures {}

proc fail {message} {
    upvar #0 failures failures
    puts "report_clocks: FAIL: $message"
    lappend failures $message
}

# Mean and extremes of the arrival at a list of pins
proc summary {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set sorted [lsort -real -indices $times]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    dict create mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        min [lindex $times $first] min_pin [get_full_name [lindex $pins $first]] \
        max [lindex $times $last] max_pin [get_full_name [lindex $pins $last]]
}

# Stop at once on an input that cannot be read
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $sdc] {
    if {![file readable $file]} {
        puts "report_clocks: FAIL: cannot read $file"
        exit 1
    }
}
puts "report_clocks: $corner corner, mode $mode, [file tail $::env(CLOCK_DEF)], [file tail $::env(CLOCK_SPEF)]"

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
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib
foreach library $libraries {
    read_liberty $library
}

# Read the routed design and its parasitics
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Check that the parasitics belong to this layout
# A SPEF of another layout reads without error and leaves most drivers bare, so more than 1% of the nets
# without parasitics fails the report.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "report_clocks: FAIL: no count of drivers without parasitics in: $annotation"
    exit 1
}
set net_count [llength [get_nets *]]
puts "report_clocks: $bare of $net_count nets without parasitics"
if {$bare > 0.01 * $net_count} {
    fail "$bare of $net_count nets have no parasitics in [file tail $::env(CLOCK_SPEF)]"
}

# Read the constraints of the mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# Count the SRAMs
set sram_count [llength [get_cells -filter "is_memory == 1" *]]
puts "report_clocks: $sram_count SRAMs"
if {!$sram_count} {
    fail "no SRAM found in [file tail $::env(CLOCK_DEF)]"
}

puts ""
puts "report_clocks: mode $mode ([file tail $sdc]), late rising arrival at the clock pins in ps"
puts [format "%-18s %9s %9s %9s %9s %9s" clock registers mean min max skew]
set srams {}
set means {}
set bank_pins {}

foreach clock [all_clocks] {
    set name [get_property $clock name]

    # Split the clock pins into registers and SRAMs
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] is_memory]} {
            dict set srams [get_full_name $pin] [list $pin $name]
        } else {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        puts [format "%-18s %9d" $name 0]
        fail "$name reaches no register in mode $mode"
        continue
    }

    # Arrival and skew over the registers
    set clock_summary [summary $registers]
    dict with clock_summary {
        set skew [expr {$max - $min}]
        puts [format "%-18s %9d %9.1f %9.1f %9.1f %9.1f" $name [llength $registers] $mean $min $max $skew]
        puts [format "%-18s earliest %s, latest %s" "" $min_pin $max_pin]
        dict set means $name $mean
        if {$skew_limit ne "" && $skew > $skew_limit} {
            fail [format "%s skew %.1f ps exceeds %s ps in mode %s" $name $skew $skew_limit $mode]
        }
    }

    # Group the registers by unit and by bank
    set unit_pins {}
    foreach pin $registers {
        set pin_name [get_full_name $pin]
        if {[regexp {^g_bank\[(\d+)\]\.} $pin_name -> bank]} {
            dict lappend bank_pins [list $name $bank] $pin
        }
        regsub {\[\d+\]$} [lindex [split $pin_name .] 0] {[*]} unit
        dict lappend unit_pins $unit $pin
    }
    foreach unit [lsort [dict keys $unit_pins]] {
        set unit_summary [summary [dict get $unit_pins $unit]]
        puts [format "  %-16s %9d %9.1f %9.1f %9.1f %9.1f" $unit [llength [dict get $unit_pins $unit]] \
            [dict get $unit_summary mean] [dict get $unit_summary min] [dict get $unit_summary max] \
            [expr {[dict get $unit_summary max] - [dict get $unit_summary min]}]]
    }
}

# Offset between the trees of one mode
set reference [lindex [dict keys $means] 0]
foreach name [lrange [dict keys $means] 1 end] {
    puts [format "report_clocks: mean arrival of %s minus %s: %.1f ps" $name $reference \
        [expr {[dict get $means $name] - [dict get $means $reference]}]]
}

# SRAM clock pins against their bank's registers
puts ""
puts [format "%-40s %-9s %10s %10s %10s" "SRAM clock pin" clock arrival "bank mean" difference]
set differences {}
foreach pin_name [lsort -dictionary [dict keys $srams]] {
    lassign [dict get $srams $pin_name] pin name
    set arrival [get_property $pin arrival_max_rise]
    if {![regexp {^g_bank\[(\d+)\]\.} $pin_name -> bank] || ![dict exists $bank_pins [list $name $bank]]} {
        fail "$pin_name has no bank registers on $name in mode $mode"
        continue
    }
    set bank_mean [dict get [summary [dict get $bank_pins [list $name $bank]]] mean]
    lappend differences [expr {$arrival - $bank_mean}]
    puts [format "%-40s %-9s %10.1f %10.1f %10.1f" $pin_name $name $arrival $bank_mean [lindex $differences end]]
}
if {[dict size $srams] != $sram_count} {
    fail "[dict size $srams] of $sram_count SRAM clock pins are clocked in mode $mode"
}
if {[llength $differences]} {
    puts [format "report_clocks: SRAM clock pins against their bank's mean: %.1f to %.1f ps, mean %.1f ps" \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
}

# Verdict
puts ""
if {$skew_limit eq ""} {
    puts "report_clocks: no skew limit is given, so skew is reported only"
} else {
    puts "report_clocks: skew limit $skew_limit ps"
}
if {[llength $failures]} {
    puts "report_clocks: FAIL: [llength $failures] of the checks failed at the $corner corner"
    exit 1
}
puts "report_clocks: PASS at the $corner corner"
