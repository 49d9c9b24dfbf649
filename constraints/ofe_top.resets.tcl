# ofe_top asynchronous resets

# core_rst_n is asynchronous at the pin and goes straight to the reset
# synchronizer in the reset pipeline. Bound it to 800 ps and leave hold to
# the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Each lane reset is asynchronous at the pin and runs by wire to the reset
# synchronizer inside its partition. Bound it to 800 ps, of which the
# partition takes 600, and leave hold to the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports lane*_rst_n]
set_false_path -hold -from [get_ports lane*_rst_n]
