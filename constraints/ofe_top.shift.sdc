# ofe_top shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Hold scan_mode high, so that all nine clock multiplexers pass scan_clk.
# scan_en stays free and is timed below.
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and derates
source [file join [file dirname [info script]] ofe_top.electrical.tcl]

# Lane inputs
# Every flop runs on scan_clk here, so the functional ports keep their
# functional budgets on that clock. With no lane clock to count from, the
# lane inputs count from the mean arrival, as the other ports do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set lane_inputs [get_ports {lane*_valid lane*_iq* lane*_carrier lane*_marker}]
set_input_delay {*}$outside -max 3300 $lane_inputs
set_input_delay {*}$outside -min 300 $lane_inputs

# Output stream
set_input_delay {*}$outside -max 370 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_iq* out_index* out_antenna* out_carrier out_symbol* out_frame* out_first out_last out_marked}]
set_output_delay {*}$outside -max 370 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Configuration and status
set config_inputs [get_ports {cfg_valid cfg_data*}]
set_input_delay {*}$outside -max 410 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_ready cfg_aligned* cfg_flags* cfg_drop_count*}]
set_output_delay {*}$outside -max 410 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Scan interface
# The tester drives and samples the scan ports within a fifth of the period.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous resets
source [file join [file dirname [info script]] ofe_top.resets.tcl]
