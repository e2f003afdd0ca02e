# Synthesis script for gatesyn

# Inputs from tools.mk
set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count $::env(NUM_CORES)

# Read the slow corner, every Vt in use, macros last
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# Keep to cells that the scan swap and the router can use
# DFFHQx4 stores Q and has no scan twin, the other flops are negative-edge or asynchronous, and the
# fractional-drive cells crowd the pins, so only DFFHQNx1 to x3 are left for registers.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# Keep registers as written
# Registers that are constant or equal from reset on stay, so that the sign-off RTL check can pair each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set includes {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/$top.v

# Count cells for the Makefile
set all 0
set logic 0
set buffers 0
set ties 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr all
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $name]} {
        incr ties
    } else {
        incr logic
    }
}
set report [open $out_dir/counts.txt w]
puts $report "cells $all"
puts $report "logic_cells $logic"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($all, 1)}]]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
close $report
puts "synth: $all cells, $logic without buffers and ties, $macros macros, [format %.1f [expr {100.0 * $slvt / max($all, 1)}]]% SLVT"

# Stop if SLVT takes more than its share
if {100.0 * $slvt / max($all, 1) > $::env(SYNTH_SLVT_MAX)} {
    puts "synth: SLVT cells exceed $::env(SYNTH_SLVT_MAX)% of the cells"
    file delete $out_dir/$top.v
    exit 1
}
