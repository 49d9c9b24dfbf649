# Top ECO, shift mode: list the endpoints whose hold slack lies under the
# margin in shift mode, for the insertion step that works in the functional
# mode
#
# One OpenROAD session holds one mode (a second read_sdc with other port
# budgets adds to the first), so shift mode is timed in a session of its
# own. Its port paths differ from the functional mode's only in the clock,
# scan_clk through its input buffers into the clock multiplexers, so a delay
# added to such a path in the functional mode adds the same to it here.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# The database, its parasitics and the list's name: the insertion step's
# by default, others for the touch-up (top_eco_touch.tcl)
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set design_file [setting ECO_SHIFT_ODB 5_route.odb]
set spef_file [setting ECO_SHIFT_SPEF 5_4_eco.spef]
set list_name [setting ECO_SHIFT_LIST 5_4_eco_shift_hold.rpt]

set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"

# load_design reads an SDC from the results folder: give it one that
# defines the scan clock alone, and read the shift constraints once the
# wires are annotated, since their port budgets refer to the mean clock
# arrival
set clocks_sdc $::env(RESULTS_DIR)/5_4_eco_shift_clocks.sdc
set clocks [open $clocks_sdc w]
puts $clocks "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
puts $clocks "set_case_analysis 1 \[get_ports scan_mode\]"
close $clocks
load_design $design_file [file tail $clocks_sdc]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef_file
}
set_propagated_clock [all_clocks]
read_sdc [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).shift.sdc]
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_MARGIN)
set list_file $::env(REPORTS_DIR)/$list_name
set list [open $list_file w]
puts $list "# endpoint corner shift-mode hold slack (ps), under the margin of $margin ps"
set count 0
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint is_port] } {
      continue
    }
    puts $list [format "%s %s %.2f" [get_full_name $endpoint] $corner [get_property $path slack]]
    incr count
  }
}
close $list
puts "ECO shift: $count endpoint corners under $margin ps in shift mode, list in $list_file"
report_worst_slack -min -digits 1
