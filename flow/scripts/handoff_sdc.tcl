# Hand-off constraints of one mode

# Read the routed design and its wires before the mode's constraints, so
# that the port budgets resolve on the propagated clocks to the register
# nearest the mean clock arrival, as in sign-off. The written file then
# needs nothing but itself.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write it beside the other hand-off views
set sdc_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $sdc_file
puts "Wrote $sdc_file"
