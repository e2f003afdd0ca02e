# Hand-off views of the routed block

set stack $::env(STACK_DIR)
set design $::env(VIEWS_DESIGN)
set kind $::env(VIEWS_KIND)
set output $::env(VIEWS_OUTPUT)
set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "views: FAIL: $message"
    exit 1
}

proc written {file} {
    if {![file exists $file] || [file size $file] == 0} {
        fail "nothing was written to $file"
    }
    puts "views: wrote $file, [file size $file] bytes"
}

# Stop at once on an input that cannot be read
set inputs [list $::env(VIEWS_DB)]
if {$kind eq "model"} {
    lappend inputs $::env(VIEWS_SDC) $stack/rcx_patterns.rules
} elseif {$kind ne "abstract"} {
    fail "VIEWS_KIND is $kind, expected abstract or model"
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}
file delete $output

# Write the abstract
# Every layer that the block uses is closed over the whole die, so the chip reaches the signal pins from the
# block's edges and the supplies on the M7 straps, which are the supply pins.
if {$kind eq "abstract"} {
    read_db $::env(VIEWS_DB)
    puts "views: abstract of $::env(VIEWS_DB)"
    write_abstract_lef -bloat_occupied_layers $output
    written $output
    exit 0
}

# Read the cells of one corner alone
# With other corners loaded, the fast model takes the slow corner's clock-to-output. The SRAMs have a typical
# view only, which serves at every corner.
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
    fail "no corner $corner, expected SS, TT or FF"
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
read_db $::env(VIEWS_DB)

# Extract the routed wires for the timer
# The extraction reaches the timer only through a SPEF, without which the model would see no wires.
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef

# Check that the timer has the wires
# Only output pins that drive no net may stay bare, and they are far fewer than 1% of the nets.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no count of drivers without parasitics in: $annotation"
}
set net_count [llength [get_nets *]]
puts "views: $bare drivers of $net_count nets without parasitics"
if {$bare > 0.01 * $net_count} {
    fail "$bare drivers have no parasitics"
}

# Time the mode of the given constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: $corner corner, [file tail $::env(VIEWS_SDC)], worst slack in ps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
# The functional models are named after the corner alone, the others after their mode and corner.
set library ${design}_$corner
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne "func"} {
    set library ${design}_$::env(VIEWS_MODE)_$corner
}
write_timing_model -library_name $library -cell_name $design $output
written $output
