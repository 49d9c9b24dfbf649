# Retired: the partition's hold ECO of eco-2 and eco-3, which swaps
# scan_in[0]'s port buffer for HB1xp67 on the same wires. No target runs
# it; it ran as flow/scripts/eco.tcl in the eco stage at commit 06defb9
# (eco-3). It left the net open on eco-4, whose chain head lies 122 um
# from the port (runs/ofe_antenna_eco_4.rst).

# Hold ECO on the routed database

# Load the routed design with the stage's constraints
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]

# Swap the scan input's port buffer for a hold buffer
# Sign-off missed hold from scan_in[0] to the first flop of its chain by
# 7.5 ps at FF in the shift mode with BUFx2 (RVT). HB1xp67 adds about
# 29 ps there. It is one site narrower, and its input and output pins
# cover the shapes where the routed vias land on BUFx2's pins, so the
# wiring stays as it is and a filler takes the free site. The repair tools
# never use it, because the platform bars every *xp* cell from them.
replace_cell scan_in_buffer_0 HB1xp67_ASAP7_75t_R
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database before extraction, which rewrites the wires' encoding
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Find the head of scan_in[0]'s chain, the flop that the port buffer drives
set endpoint ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins scan_in_buffer_0/Y]]] {
  if { [get_property $pin direction] == "input" } {
    set endpoint $pin
  }
}
if { $endpoint == "" } {
  error "ECO: scan_in_buffer_0 drives no flop"
}

# Report the endpoint at both corners
puts "ECO after the swap ($::env(ECO_SDC))"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min -through $endpoint -corner $corner -format end -digits 1
}

# Stop unless the endpoint keeps 3 ps, which sign-off needed on route-2.
# Sign-off read this path 2.5 ps shorter than the flow at FF and 5.8 ps
# shorter at SS there, and judges it in the end.
set slack [get_property $endpoint slack_min]
puts "ECO: hold slack at [get_full_name $endpoint] is [format %.1f $slack] ps"
if { $slack < 3.0 } {
  utl::error FLW 910 "ECO: hold slack [format %.1f $slack] ps at [get_full_name $endpoint] is under 3 ps"
}

# Hand on the checked database
file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
