# Parasitics of the routed block

set stack $::env(STACK_DIR)
set corner $::env(SPEF_CORNER)
set output $::env(SPEF_OUTPUT)

proc fail {message} {
    puts "views_spef: FAIL: $message"
    exit 1
}

# Stop at once on an input that cannot be read
set rules $stack/rcx_patterns.rules
set rc_settings $stack/setRC.tcl
foreach file [list $::env(SPEF_DEF) $rules $rc_settings] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}
file delete $output

# Read the reduced stack and the routed design
# The layout tool's database has a newer schema than OpenROAD reads, so the design comes from the final DEF,
# which sign-off extracts too.
read_lef $stack/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $stack/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $stack/lef/fakeram_256x64.lef
read_lef $stack/lef/fakeram7_256x34.lef
read_def $::env(SPEF_DEF)
puts "views_spef: [llength [[ord::get_db_block] getNets]] nets in $::env(SPEF_DEF)"

# Set the via resistances
# The technology LEF has none, so they come from the platform's RC settings, in kilohms there.
set stream [open $rc_settings]
set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $stream]]
close $stream
if {![llength $vias]} {
    fail "$rc_settings gives no via resistance"
}
foreach {-> via kilohms} $vias {
    set ohms [format %g [expr {1000 * $kilohms}]]
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
    puts "views_spef: $via $ohms ohm"
}

# Extract one corner
# The kit has one set of rules, so the slow and the fast corner both take its first model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $output

if {![file exists $output] || [file size $output] == 0} {
    fail "nothing was written to $output"
}
puts "views_spef: wrote $output, [file size $output] bytes"
