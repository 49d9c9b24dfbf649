# Routed partition views, one corner a session

# Load only the corner that this session writes, because with several
# loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
if { $corner == "typ" } {
  set ::env(TYP_LIB_FILES) $::env(TC_NLDM_LIB_FILES)
}

# Drop the port drivers from the constraints, because write_timing_model
# would add the clock port's driving cell to every arc. The top times its
# own drivers into the partition's pins.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(RESULTS_DIR)/6_views.sdc w]
while { [gets $sdc_in line] >= 0 } {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1

# Write the Liberty view of this corner
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib_file
puts "Wrote $lib_file"

# Write the LEF view once
if { $corner == "slow" } {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "Wrote $lef_file"
}
