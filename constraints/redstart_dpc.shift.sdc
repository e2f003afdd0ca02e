# Redstart-DPC scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_mode high so that both clock muxes pass scan_clk to every register.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the cells. Their setup and hold
# checks are derated late only, since an early derate would shorten the hold they need.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Every other port
# In shift mode every port is held to the tester's 3.0 ns against scan_clk, the functional clock ports and
# the resets included, since the clock muxes no longer pass core_clk or cfg_clk.
set clock_inputs [get_ports {core_clk cfg_clk scan_mode scan_en}]
set shift_inputs [get_ports * -filter "direction == input && name != scan_clk && name != core_clk && name != cfg_clk && name != scan_mode &&
    name != scan_en"]
set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
# The ports that feed the clock muxes and the clock gates' test enables count from the mean arrival as a
# number, because a reference register behind them would put each port ahead of its own reference.
set scan_mean [mean_clock_arrival scan_clk]
set_input_delay -clock scan_clk -max [expr {$scan_mean + 3000}] $clock_inputs
set_input_delay -clock scan_clk -min $scan_mean $clock_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
