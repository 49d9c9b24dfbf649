# ofe_antenna functional mode

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clock
create_clock -name lane_clk -period 8138 [get_ports lane_clk]
set_clock_uncertainty -setup 250 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# Test controls
# Hold scan_en low, so that the scan flops take their functional inputs and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source [file join [file dirname [info script]] ofe_antenna.electrical.tcl]

# Lane interface
# Lane pins reach the partition by wire alone, so the top's 3300 and 300 ps
# widen by 100 ps for that wire and for the top's clock multiplexer.
set lane_inputs [get_ports {lane_valid lane_iq* lane_carrier lane_marker}]
set_input_delay -clock lane_clk -max 3400 $lane_inputs
set_input_delay -clock lane_clk -min 200 $lane_inputs

# Core interface
# The top drives every align_ and sym_ input from one flop for all eight
# partitions and captures the align_ and status_ outputs in the north band,
# so these ports keep 400 ps of the cycle outside the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {core_rst_n align_* sym_*}]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {align_* ring_* status_*}]
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Lane reset
# lane_rst_n is asynchronous and goes straight to its reset synchronizer.
# Bound it to 600 ps, which leaves 200 ps of the 800 ps bound for the top's
# route from the pin, and leave hold to the synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Lane to core crossings
# The lane clock is locked to a tenth of the core clock in frequency but not
# in phase. Every path between them ends in a two-flop synchronizer or in a
# buffer word that the synchronized write pointer qualifies, so it is bounded
# to 800 ps and hold is left to the synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Core to lane crossings
# The read pointer, the core reset and the acknowledge toggle enter the lane
# domain through two-flop synchronizers, so they are bounded alike.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Scan ports
# The chains shift only in the shift mode, which times these ports on
# scan_clk. Hold scan_in low here, since no functional clock launches it.
set_case_analysis 0 [get_ports scan_in*]

# The last flop of each chain also serves the function, so its own clock
# reaches scan_out. Give each output a delay on that clock and cut it, since
# scan_out is read only while shifting.
set_output_delay -clock core_clk 0 [get_ports {scan_out[0]}]
set_output_delay -clock lane_clk 0 [get_ports {scan_out[1]}]
set_false_path -to [get_ports scan_out*]
