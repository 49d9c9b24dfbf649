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

# Give the slow view the slew of the top's clock feed
# Without a driver the pin sees a sharp edge, and the slow view's
# clock-to-output arcs came out about 15 ps early against flat timing
# (runs/ofe_top_views_slew.rst). The fast and typical views keep the sharp
# edge, which is early and so pessimistic for hold at the top.
if { $corner == "slow" } {
  set_input_transition 60 [get_ports core_clk]
}
report_clock_latency -digits 1

# Write the Liberty view of this corner
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $lib_file

# Take the late derate back out of the clock-to-output arcs
# The model writes them under the constraints' 5% late derate, and the top
# derates the partition's cell again, so hold at the top met an early-derated
# copy of a late-derated arc. On route-3 the fast view's ring_first read
# 184.2 ps where the partition's own early path is 165.8 ps. Setup and hold
# checks at the inputs keep the partition's derates, since the top does not
# derate checks.
set late_derate 0.0
set sdc [open $::env(RESULTS_DIR)/6_views.sdc]
foreach line [split [read $sdc] \n] {
  regexp {^set_timing_derate -late ([0-9.]+)$} $line -> late_derate
}
close $sdc
if { $late_derate < 1.0 } {
  error "6_views.sdc sets no late derate of 1 or more"
}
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
