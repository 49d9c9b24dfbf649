# Hold repair in the shift mode

# In the shift mode scan_clk drives the lane and the core trees, so paths
# that the functional constraints cut for hold, such as the elastic buffer's
# words into the core side, are timed within one clock. Repair them on the
# built tree with the shift constraints, which the stage copied beside the
# database, at both corners.
# Port delays count from the built tree, as in the functional repair
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] cts_clock_wire.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report hold before repair
puts "Shift mode before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Repair hold only, and legalize the new buffers
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report hold after repair
puts "Shift mode after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
