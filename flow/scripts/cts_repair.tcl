# Timing repair after the clock tree

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
puts "Reading $::env(CONSTRAINTS_SDC) with the clock tree built"
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report timing before repair
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the tree after repair
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_min_period
