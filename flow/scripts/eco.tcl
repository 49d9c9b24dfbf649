# Hold ECO on the routed database

# Load the routed design with the stage's constraints
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]

# Extract the routed wires
proc extract_and_read { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# The head of scan_in[0]'s chain, the flop that the port buffer drives
proc chain_head {} {
  set endpoint ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins scan_in_buffer_0/Y]]] {
    if { [get_property $pin direction] == "input" } {
      set endpoint $pin
    }
  }
  if { $endpoint == "" } {
    error "ECO: scan_in_buffer_0 drives no flop"
  }
  return $endpoint
}

# Report the endpoint at both corners and return its hold slack
proc head_slack { label } {
  set endpoint [chain_head]
  puts "ECO $label ($::env(ECO_SDC))"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay min -through $endpoint -corner $corner -format end -digits 1
  }
  set slack [get_property $endpoint slack_min]
  puts "ECO: hold slack at [get_full_name $endpoint] is [format %.1f $slack] ps"
  return $slack
}

# The endpoint must keep 3 ps, which sign-off needed on route-2. Sign-off
# read this path 2.5 ps shorter than the flow at FF and 5.8 ps shorter at SS
# there, and judges it in the end.
set margin 3.0
extract_and_read 5_4_routed
set slack [head_slack "on the routed database"]

if { $slack >= $margin } {
  # The routed database goes on as it is
  puts "ECO: no swap needed"
  file copy -force $::env(RESULTS_DIR)/5_4_routed.odb $::env(RESULTS_DIR)/5_route.odb
  return
}

# Swap the scan input's port buffer for a hold buffer
# Sign-off missed hold from scan_in[0] to the first flop of its chain by
# 7.5 ps at FF in the shift mode with BUFx2 (RVT), where the chain's head
# stood next to the port buffer (route-2). HB1xp67 adds about 29 ps there.
# It is one site narrower, and its input and output pins cover the shapes
# where the routed vias land on BUFx2's pins, so the wiring stays as it is
# and a filler takes the free site. The repair tools never use it, because
# the platform bars every *xp* cell from them. Where the head lies far from
# the port, the wire can give the hold margin, and no swap is made.
# The swap is made in the session that has extracted the routed wires. Made
# on a database read fresh from the file and extracted after it (eco-4's
# first try), the extractor found that the buffer's output net did not start
# from a pin (RCX-0114) and timed the head without its wire (-42.7 ps at
# SS), where the same swap after the extraction reads the net whole.
replace_cell scan_in_buffer_0 HB1xp67_ASAP7_75t_R
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_and_read 5_4_eco
set slack [head_slack "after the swap"]
if { $slack < $margin } {
  utl::error FLW 910 "ECO: hold slack [format %.1f $slack] ps at [get_full_name [chain_head]] is under 3 ps"
}

# Hand on the checked database
file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
