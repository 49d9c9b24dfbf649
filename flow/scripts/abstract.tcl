# Partition views for the top, one corner a session

# With several corners loaded the fast view takes the slow clock-to-output,
# so each session loads only the corner it writes.
set corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $corner

source $::env(SCRIPTS_DIR)/load.tcl
# The views are taken from the placed block, before its clock tree
load_design 3_place.odb 3_place.sdc

# The model would count the inputs' driving cell into every arc
set_drive 0 [all_inputs]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib_file

# Zero the clock insertion of a view taken before the tree is built. The
# model otherwise counts the unbuffered clock net (400 to 900 ps here) as
# latency, which the top cannot balance against its own ideal clock.
set input [open $lib_file r]
set text [read $input]
close $input
set output [open $lib_file w]
set in_tree 0
foreach line [split $text \n] {
  if { [regexp {timing_type : (min|max)_clock_tree_path} $line] } {
    set in_tree 1
  } elseif { [regexp {^\s*(timing|pin)\s*\(} $line] } {
    set in_tree 0
  }
  if { $in_tree } {
    regsub {values\("[^"]*"\)} $line {values("0.0")} line
  }
  puts $output $line
}
close $output
puts "Wrote $lib_file"

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Wrote $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
}
