# ofe_antenna shift mode

# Scan clock
# The top's clock multiplexers put scan_clk on both clock ports, so one clock
# is created on the two of them.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Drivers, loads and derates
source [file join [file dirname [info script]] ofe_antenna.electrical.tcl]

# Lane interface
# Every flop runs on scan_clk here, so the functional ports keep their
# functional budgets on that clock.
set lane_inputs [get_ports {lane_valid lane_iq* lane_carrier lane_marker}]
set_input_delay -clock scan_clk -max 3400 $lane_inputs
set_input_delay -clock scan_clk -min 200 $lane_inputs

# Core interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set core_inputs [get_ports -filter "direction == input" {core_rst_n align_* sym_*}]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {align_* ring_* status_*}]
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan interface
# The scan ports keep 3000 ps outside the partition, which is the top's
# 2000 ps at its pins and up to 1000 ps of route and buffering across the die.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Lane reset
# lane_rst_n stays asynchronous in this mode and keeps its 600 ps bound to
# the reset synchronizer, with hold left to the synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
