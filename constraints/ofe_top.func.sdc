# ofe_top functional mode

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane${lane}_clk -period 8138 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 250 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [get_clocks lane*_clk]

# Test controls
# Hold scan_mode and scan_en low, so that the nine clock multiplexers pass
# the functional clocks, the scan flops take their functional inputs and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source [file join [file dirname [info script]] ofe_top.electrical.tcl]

# Lane inputs
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [get_ports "lane${lane}_valid lane${lane}_iq* lane${lane}_carrier lane${lane}_marker"]
  set_input_delay -clock lane${lane}_clk -max 3300 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 300 $lane_inputs
}

# Output stream
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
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

# Asynchronous resets
source [file join [file dirname [info script]] ofe_top.resets.tcl]

# Scan ports
# The chains shift only in the shift mode, which times these ports on
# scan_clk. Hold scan_in low here, since no functional clock launches it.
set_case_analysis 0 [get_ports scan_in*]

# The last flop of each chain also serves the function, so its own clock
# reaches scan_out. Give each output a delay on that clock and cut it, since
# scan_out is read only while shifting. Chains 2N and 2N+1 end in partition
# N on its core and lane trees, and chains 16 to 23 on the top's core tree.
for {set lane 0} {$lane < 8} {incr lane} {
  set_output_delay -clock core_clk 0 [get_ports "scan_out\[[expr {2 * $lane}]\]"]
  set_output_delay -clock lane${lane}_clk 0 [get_ports "scan_out\[[expr {2 * $lane + 1}]\]"]
}
for {set chain 16} {$chain < 24} {incr chain} {
  set_output_delay -clock core_clk 0 [get_ports "scan_out\[$chain\]"]
}
set_false_path -to [get_ports scan_out*]
