# Static IR drop estimate

set stack $::env(STACK_DIR)
set_thread_count $::env(NUM_CORES)
set lib_dir $stack/lib/NLDM

# Read the slow corner and the design
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $stack/setRC.tcl
estimate_parasitics -placement

# Toggle every net in one cycle of ten, and give each SRAM the power of the specification
# The macros' own Liberty power is far below the specified figures.
set_power_activity -global -activity 0.1
set macro_power [dict create fakeram_256x64 0.0020 fakeram7_256x34 0.0012]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
report_power

# Drop on each rail, fed along the M7 straps
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORT_DIR)/ir_$net.csv
}
