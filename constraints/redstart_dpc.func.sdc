# Redstart-DPC functional mode

# Core clock
create_clock -name core_clk -period 709 [get_ports core_clk]

# Configuration clock
# cfg_clk is divided by two from core_clk outside the block and arrives on its own port with its rising edges
# on every second core_clk edge. Declaring it as a generated clock of core_clk times every path between the
# two domains as synchronous.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_mode low so that both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop and clock gate works as in the RTL.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Data taps
set data_taps [get_ports {dat_fil_* dat_wbk_* dat_snp_*}]
set_input_delay {*}$core_outside -max 320 $data_taps
set_input_delay {*}$core_outside -min 0 $data_taps

# Request and snoop taps
set request_taps [get_ports {req_* snp_*}]
set_input_delay {*}$core_outside -max 285 $request_taps
set_input_delay {*}$core_outside -min 0 $request_taps

# Fault flags
set_output_delay {*}$core_outside -max 390 [get_ports flt_*]
set_output_delay {*}$core_outside -min 0 [get_ports flt_*]

# AXI4-Lite slave
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 700 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 700 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan data
# The scan ports carry no functional traffic. They keep the share of the period that shift mode gives them
# (3.0 of 10 ns), so the ends of the chains stay timed.
set_input_delay {*}$core_outside -max 213 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 213 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Both resets are asynchronous to the clocks and enter through two-flop synchronizers. Each is launched by
# the clock of its own domain, so that its first stage counts as timed, but the arrival there is bounded by
# one period of that clock instead, and the hold check, which the synchronizer covers, is dropped.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay 1418 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Scan clock
# scan_clk reaches no register while scan_mode is low. It takes the delay of the scan ports only so that it
# does not count as an unconstrained input. The delay counts from the mean arrival as a number, because
# scan_clk feeds the clock mux ahead of every reference register, which would put the port ahead of its own
# reference.
set core_mean [mean_clock_arrival core_clk]
set_input_delay -clock core_clk -max [expr {$core_mean + 213}] [get_ports scan_clk]
set_input_delay -clock core_clk -min $core_mean [get_ports scan_clk]
