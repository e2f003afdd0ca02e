# Redstart-DPC flow constraints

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

# Scan enable
# scan_en is left free here, although both sign-off modes hold it, because the timer passes no clock edge
# through a clock gate whose test enable is held high: with scan_en at 1 the gated registers would get no
# hold repair on their scan paths. It only changes at the pace of scan_clk, so its paths get the 14 core_clk
# cycles, or 7 cfg_clk cycles, that one scan_clk period spans. The hold checks stay at the launching edge.
set_input_delay {*}$core_outside -max 213 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup 7 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 6 -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Resets
# Both resets are asynchronous to the clocks and enter through two-flop synchronizers. Each is launched by
# the clock of its own domain, so that its first stage counts as timed, but the arrival there is bounded by
# one period of that clock instead. The hold check stays here, although functional sign-off drops it,
# because shift mode times the reset ports like every other port.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay 1418 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Scan clock
# scan_clk reaches no register while scan_mode is low. It takes the delay of the scan ports only so that it
# does not count as an unconstrained input.
set_input_delay {*}$core_outside -max 213 [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0 [get_ports scan_clk]
