# Routed top views, one corner a session

# Load only the corner that this session writes, because with several
# loaded the fast view takes the slow clock-to-output. The top's config
# lists no typical libraries, so the typical corner takes the SRAMs' and
# partitions' typical views from ADDITIONAL_LIBS.
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
if { $corner == "typ" } {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}

# Drop the port drivers from the constraints, because write_timing_model
# would add the clock port's driving cell to every arc. The radio unit
# times its own drivers into the top's pins.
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

# Keep the routed tree's insertion and leave the clock edge at the ports
# sharp, because the radio unit's feed is not known here
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1

# Write the Liberty view of this corner
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib_file

# Read the late derate of every cell and net
# The SRAMs' 10% is written per lib cell and does not match.
set late_derate 0.0
set sdc [open $::env(RESULTS_DIR)/6_views.sdc]
foreach line [split [read $sdc] \n] {
  regexp {^set_timing_derate -late ([0-9.]+)$} $line -> late_derate
}
close $sdc
if { $late_derate < 1.0 } {
  error "6_views.sdc sets no late derate of 1 or more"
}

# Divide the clock-to-output tables by the late derate
# The model writes them with the derate in, and the radio unit derates the
# top's instance again, so its hold checks would meet an early-derated copy
# of a late-derated arc. The setup and hold checks at the inputs keep the
# top's derates.
set input [open $lib_file r]
set text [read $input]
close $input
set output [open $lib_file w]
set clocked_arc 0
set delay_table 0
set scaled 0
foreach line [split $text \n] {
  if { [regexp {^\s*timing\s*\(} $line] } {
    set clocked_arc 0
  } elseif { [regexp {timing_type : (rising|falling)_edge;} $line] } {
    set clocked_arc 1
  } elseif { [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line] } {
    set delay_table $clocked_arc
  } elseif { [regexp {^\s*(rise|fall)_transition\s*\(} $line] } {
    set delay_table 0
  }
  if { $delay_table && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail] } {
    set nominal [lmap value [split $numbers ,] { format %.5f [expr { [string trim $value] / $late_derate }] }]
    set line $head[join $nominal ,]$tail
    set delay_table 0
    incr scaled
  }
  puts $output $line
}
close $output
if { $scaled == 0 } {
  error "no clock-to-output table found in $lib_file"
}
puts "Divided $scaled clock-to-output tables by the late derate $late_derate"
puts "Wrote $lib_file"

# Write the LEF view once
if { $corner == "slow" } {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "Wrote $lef_file"
}
