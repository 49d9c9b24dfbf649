# Top timing ECO by threshold-voltage swaps

# The three threshold voltages of each ASAP7 cell share one footprint and
# one set of pin shapes, and differ only in the implant layers, so a swap
# leaves every routed wire as it is and needs no routing.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# Extract the routed wires in a session of their own, because extraction
# rewrites the wires' encoding in the database that a later stage reads
if { $::env(ECO_STEP) == "extract" } {
  load_design 5_4_routed.odb 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  exit
}

# Add the typical corner, at which sign-off also checks hold
set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design 5_4_routed.odb $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted wires. The out_ and cfg_
# ports' delays refer to the register nearest the mean clock arrival, and
# the written SDC names the one of the clock stage, which put the
# configuration decoder's port paths 27 ps apart from sign-off on
# top-eco-1.
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set swap_file $::env(REPORTS_DIR)/5_4_eco_swaps.rpt
set swap_log [open $swap_file w]
puts $swap_log "# instance from to reason"

# The swap procedures
source [file join [file dirname [info script]] top_eco_lib.tcl]

set ::swaps 0
report_state "routed, before the swaps ($::env(ECO_SDC))"
set setup_start [worst_slack max slow]
set hold_start [worst_hold]
puts [format "ECO: SLVT share %.1f%%" [slvt_share]]

# Hold: speed up the clock of a capture register or macro through the
# buffers and clock gates above it, most of them RVT balance buffers. The
# ring SRAMs' write data, for one, arrives within the SRAM's hold time at
# FF, and a scan hop between two rings' clock gates has no cell on its data
# path. Every sink below a swapped cell moves with it, so a step is kept
# only while their own setup checks and the hold of the paths that they
# launch stay within their margins, and the chain stops at a cell with more
# than 300 sinks below it, which keeps each step's checks short.
set chain_swaps 0
for { set round 0 } { $round < 2 } { incr round } {
  set done [dict create]
  foreach name [endpoints_under min $hold_margin] {
    set capture [get_cells -of_objects [get_pins $name]]
    if { [dict exists $done [get_full_name $capture]] } {
      continue
    }
    set clock_pin [get_pins -of_objects $capture -filter "is_clock==1"]
    if { [llength $clock_pin] != 1 } {
      continue
    }
    set chain [clock_chain $clock_pin]
    foreach sink [lindex $chain 0 1] {
      dict set done [get_full_name $sink] 1
    }
    incr chain_swaps [speed_up_clock $chain [list input_slack $capture min] $hold_margin \
                        "clock of [get_full_name $capture]"]
  }
}
puts "ECO: $chain_swaps clock chain swaps"
report_state "after the clock chain swaps"

# Setup: speed up the data paths, within the SLVT share
set setup_swaps [tune_data_paths max $setup_margin faster 6 min $hold_margin setup]
puts "ECO: $setup_swaps setup swaps"
report_state "after the setup swaps"

# Setup: where the data path is spent, speed up the launching register's or
# partition's clock in the same way
set launch_swaps 0
set done [dict create]
foreach name [endpoints_under max $setup_margin] {
  set endpoint [get_pins $name]
  set path [worst_path max $endpoint]
  set start [get_property $path startpoint]
  set clock [get_name [get_property $path startpoint_clock]]
  if { [get_property $start is_port] } {
    continue
  }
  set launch [get_cells -of_objects $start]
  if { [dict exists $done [get_full_name $launch]] } {
    continue
  }

  # Find the clock pin of the launching clock, a partition's among others
  set clock_pin ""
  foreach pin [get_pins -of_objects $launch -filter "is_clock==1"] {
    foreach pin_clock [get_property $pin clocks] {
      if { [get_name $pin_clock] == $clock } {
        set clock_pin $pin
      }
    }
  }
  if { $clock_pin == "" } {
    continue
  }
  set chain [clock_chain $clock_pin]
  foreach sink [lindex $chain 0 1] {
    dict set done [get_full_name $sink] 1
  }
  incr launch_swaps [speed_up_clock $chain [list endpoint_slack $endpoint max] $setup_margin \
                       "clock of [get_full_name $launch]"]
}
puts "ECO: $launch_swaps launch clock swaps"
report_state "after the launch clock swaps"

# The clock swaps above move the register that the port delays refer to,
# so the capture registers are stepped after them
set capture_swaps [tune_capture max $setup_margin "setup capture"]
puts "ECO: $capture_swaps setup capture swaps"
report_state "after the setup capture swaps"

# Hold: slow down the data paths
set hold_swaps [tune_data_paths min $hold_margin slower 2 max $setup_margin hold]
puts "ECO: $hold_swaps hold swaps"
report_state "after the hold swaps"

set capture_swaps [tune_capture min $hold_margin "hold capture"]
puts "ECO: $capture_swaps hold capture swaps"
report_state "after the hold capture swaps"

# Slew: speed up the driver of each pin over its limit, while the hold of
# the paths through the driver stays within its margin
set slew_swaps 0
foreach corner $::env(CORNERS) {
  set slew_file $::env(REPORTS_DIR)/5_4_eco_slew_$corner.rpt
  report_check_types -max_slew -violators -scenes $corner > $slew_file
  set report [open $slew_file]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    if { [catch { set pin [get_pins $name] }] } {
      puts "ECO: pin $name not found by name, its driver is left as it is"
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    set faster [next_vt $ref faster]
    if { $faster == "" } {
      continue
    }
    set hold_before [output_slack $inst min]
    try_swap $inst $faster
    set keep [expr { [output_slack $inst min] >= min($hold_margin, $hold_before) }]
    incr slew_swaps [keep_swap $keep $inst "slew at $name"]
  }
}
puts "ECO: $slew_swaps slew swaps"
close $swap_log

report_state "after the ECO"
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
}
puts [format "ECO: %d swaps, SLVT share %.1f%%, list in %s" $::swaps [slvt_share] $swap_file]

# Report the endpoints still under the margins
set ends_file $::env(REPORTS_DIR)/5_4_eco_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -slack_max $setup_margin -format end > $ends_file
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin -format end >> $ends_file
}

# Stop if the swaps left the worst setup or hold slack below the route's
set setup_end [worst_slack max slow]
set hold_end [worst_hold]
puts [format "ECO: worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
  $setup_start $setup_end $hold_start $hold_end]
if { $setup_end < $setup_start || $hold_end < $hold_start } {
  utl::error FLW 911 "ECO: the swaps left a worst slack below the route's"
}

# Check that no instance moved or changed its size, and hand on the database
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
