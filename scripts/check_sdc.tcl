# Constraints on the final netlist

set stack $::env(STACK_DIR)
set design $::env(CHECK_DESIGN)
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "check_sdc: FAIL: $message"
    exit 1
}

# Stop at once on an input that cannot be read
foreach file [list $netlist $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# Link the netlist with the reduced stack and the slow corner's cells
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $stack/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $stack/lef/fakeram_256x64.lef
read_lef $stack/lef/fakeram7_256x34.lef
set lib_dir $stack/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_verilog $netlist
link_design $design
puts "check_sdc: $design linked from $netlist, [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Note every object query that finds nothing
# A query with an empty result passes an empty list on, and some commands then do nothing without a word.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list @ $command] {
        set found [uplevel 1 [list ::sta::@_unchecked {*}$args]]
        if {![llength $found]} {
            lappend ::empty_queries "@ $args"
        }
        return $found
    }]
    rename ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
}

# Read the constraints and keep what the timer says
# The capture can swallow an error of its body, so the body notes its own status.
proc read_constraints {sdc} {
    set ::read_status [catch {read_sdc $sdc} ::read_error]
}
puts "check_sdc: reading $sdc"
set ::read_status -1
with_output_to_variable messages [list read_constraints $sdc]
if {$::read_status != 0} {
    fail "reading $sdc stopped: [expr {$::read_status < 0 ? {it did not run} : $::read_error}]"
}
set warnings {}
foreach line [split $messages \n] {
    if {$line eq ""} continue
    puts $line
    if {[regexp {WARNING|ERROR} $line]} {
        lappend warnings $line
    }
}

# Judge
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "check_sdc: clocks [join $clocks {, }]"
foreach query $::empty_queries {
    puts "check_sdc: FAIL: $query found nothing"
}
foreach line $warnings {
    puts "check_sdc: FAIL: the timer warned: $line"
}
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
set problems [expr {[llength $::empty_queries] + [llength $warnings]}]
if {$problems} {
    fail "$problems unmatched objects or warnings in $sdc"
}
puts "check_sdc: PASS: every object of $sdc is found in $netlist"
