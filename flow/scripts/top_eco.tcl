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

proc worst_slack { kind corner } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr { min($worst, [worst_slack min $corner]) }]
  }
  return $worst
}

proc report_state { title } {
  puts "ECO: $title"
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      set worst 1e9
      set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      foreach path $paths {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
      if { [llength $paths] == 0 } {
        set worst [worst_slack $kind $corner]
      }
      puts [format "ECO:   %-4s %s worst %7.1f ps, %d endpoints under 0" $corner $kind $worst [llength $paths]]
    }
  }
}

# Count standard cells by threshold voltage, taps and fillers aside
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isFiller] || [string match TAPCELL* $name] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
      incr cells
      if { $vt == "SL" } {
        incr slvt
      }
    }
  }
  return [expr { 100.0 * $slvt / $cells }]
}

# Step to the next faster or slower threshold voltage of the same cell
proc next_vt { ref direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $ref -> base vt] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch $order $vt] + ($direction == "faster" ? 1 : -1) }]
  if { $index < 0 || $index > 2 } {
    return ""
  }
  return $base[lindex $order $index]
}

# Worst slack of the paths through an instance's outputs
proc output_slack { inst kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set worst [expr { min($worst, [get_property $pin slack_$kind]) }]
  }
  return $worst
}

# Worst slack of the checks at an instance's inputs
proc input_slack { inst kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set worst [expr { min($worst, [get_property $pin slack_$kind]) }]
  }
  return $worst
}

# Endpoints under a margin, worst first, by name, because a swap
# invalidates the paths that the timer has handed out
proc endpoints_under { kind margin } {
  set names {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if { ![get_property $endpoint is_port] } {
      lappend names [get_full_name $endpoint]
    }
  }
  return $names
}

# The worst path to an endpoint, to be read before the next swap
proc worst_path { kind endpoint } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

# Standard cells that drive the data path, slowest stage first, the
# launching register last
proc path_cells { path } {
  set stages {}
  set previous ""
  set launch ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin is_port] } {
      set previous $arrival
      continue
    }
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if { [get_property $pin direction] == "output" && [regexp {_ASAP7_75t_} $ref] } {
      if { $previous == "" } {
        set launch $inst
      } else {
        lappend stages [list $inst [expr { $arrival - $previous }]]
      }
    }
    set previous $arrival
  }
  set cells {}
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    lappend cells [lindex $stage 0]
  }
  if { $launch != "" } {
    lappend cells $launch
  }
  return $cells
}

# Try a swap and keep it only if the test that follows holds
proc try_swap { inst ref } {
  set ::swap_from [get_property $inst ref_name]
  replace_cell $inst $ref
}

proc keep_swap { keep inst reason } {
  if { !$keep } {
    replace_cell $inst $::swap_from
    return 0
  }
  puts $::swap_log "[get_full_name $inst] $::swap_from [get_property $inst ref_name] $reason"
  incr ::swaps
  return 1
}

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
set clock_sink_limit 300

proc clock_cell { cell } {
  return [regexp {^(BUF|ICG).*_ASAP7_75t_} [get_property $cell ref_name]]
}

# Registers, macros and partitions below a clock cell, or nothing when
# there are more than the limit
proc clock_sinks { cell limit } {
  set sinks {}
  set queue [list $cell]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach output [get_pins -of_objects $current -filter "direction==output"] {
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set inst [get_cells -of_objects $pin]
        if { [clock_cell $inst] } {
          lappend queue $inst
        } else {
          lappend sinks $inst
        }
      }
    }
    if { [llength $sinks] > $limit } {
      return {}
    }
  }
  return $sinks
}

# The clock cells above a clock pin, nearest first, each with its sinks
proc clock_chain { clock_pin } {
  set chain {}
  set pin $clock_pin
  while { 1 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { ![clock_cell $cell] } {
      break
    }
    set sinks [clock_sinks $cell $::clock_sink_limit]
    if { [llength $sinks] == 0 } {
      break
    }
    lappend chain [list $cell $sinks]
    set pin [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]
    if { [llength $pin] != 1 } {
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    if { [llength $pin] != 1 } {
      break
    }
  }
  return $chain
}

proc sinks_slack { sinks side kind } {
  set worst 1e9
  foreach sink $sinks {
    set worst [expr { min($worst, [${side}_slack $sink $kind]) }]
  }
  return $worst
}

# Speed up the chain one cell at a time while the goal, a command, stays
# under the margin. A step is kept only if the goal gains and the sinks'
# own setup checks and the hold of the paths that they launch stay within
# their margins.
proc speed_up_clock { chain goal margin reason } {
  set count 0
  foreach link $chain {
    lassign $link cell sinks
    if { [{*}$goal] >= $margin } {
      break
    }
    set faster [next_vt [get_property $cell ref_name] faster]
    if { $faster == "" } {
      continue
    }
    set goal_before [{*}$goal]
    set setup_before [sinks_slack $sinks input max]
    set hold_before [sinks_slack $sinks output min]
    try_swap $cell $faster
    set keep [expr { [{*}$goal] > $goal_before
                     && [sinks_slack $sinks input max] >= min($::setup_margin, $setup_before)
                     && [sinks_slack $sinks output min] >= min($::hold_margin, $hold_before) }]
    incr count [keep_swap $keep $cell $reason]
  }
  return $count
}

proc endpoint_slack { endpoint kind } {
  return [get_property $endpoint slack_$kind]
}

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

# Swap the data path cells of each endpoint under the margin, slowest stage
# first, one threshold-voltage step a round. A swap is kept only if the
# endpoint gains and the other check of every path through the cell stays
# within its margin.
proc tune_data_paths { kind margin direction rounds other other_margin reason } {
  set count 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set moved 0
    foreach name [endpoints_under $kind $margin] {
      set endpoint [get_pins $name]
      if { [get_property $endpoint slack_$kind] >= $margin } {
        continue
      }
      foreach inst [path_cells [worst_path $kind $endpoint]] {
        if { [get_property $endpoint slack_$kind] >= $margin } {
          break
        }
        set next [next_vt [get_property $inst ref_name] $direction]
        if { $next == "" } {
          continue
        }
        set slack_before [get_property $endpoint slack_$kind]
        set other_before [output_slack $inst $other]
        try_swap $inst $next
        set keep [expr { [get_property $endpoint slack_$kind] > $slack_before
                         && [output_slack $inst $other] >= min($other_margin, $other_before) }]
        set kept [keep_swap $keep $inst "$reason at $name"]
        incr count $kept
        incr moved $kept
      }
    }
    if { $moved == 0 || ($direction == "faster" && [slvt_share] > $::env(ECO_SLVT_PERCENT)) } {
      break
    }
  }
  return $count
}

# Setup: speed up the data paths, within the SLVT share
set setup_swaps [tune_data_paths max $setup_margin faster 6 min $hold_margin setup]
puts "ECO: $setup_swaps setup swaps"
report_state "after the setup swaps"

# Step the capture register itself to another threshold voltage, which
# moves its setup and hold times by a few ps (RVT for hold at the scan
# inputs of ring registers whose scan hop has no cell to slow, LVT at the
# output FIFO's select). A step is kept only if the endpoint gains
# and every other check at the register and every path that it launches
# stays within its margin. A clock gate moves every sink below it, whose
# checks are held in the same way.
proc tune_capture { kind margin reason } {
  set count 0
  set margins [dict create max $::setup_margin min $::hold_margin]
  foreach name [endpoints_under $kind $margin] {
    set endpoint [get_pins $name]
    set inst [get_cells -of_objects $endpoint]
    set ref [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $ref -> stem vt]
         || [get_property $endpoint slack_$kind] >= $margin } {
      continue
    }
    set sinks {}
    if { [clock_cell $inst] } {
      set sinks [clock_sinks $inst $::clock_sink_limit]
      if { [llength $sinks] == 0 } {
        continue
      }
    }
    set before [dict create]
    foreach check {max min} {
      dict set before input $check [input_slack $inst $check]
      dict set before output $check [output_slack $inst $check]
    }
    set sinks_setup [sinks_slack $sinks input max]
    set sinks_hold [sinks_slack $sinks output min]
    set best_ref $ref
    set best [get_property $endpoint slack_$kind]
    foreach step {R L SL} {
      if { $step == $vt } {
        continue
      }
      replace_cell $inst $stem$step
      set keep [expr { [get_property $endpoint slack_$kind] > $best }]
      foreach check {max min} {
        set check_margin [dict get $margins $check]
        foreach side {input output} {
          if { [${side}_slack $inst $check] < min($check_margin, [dict get $before $side $check]) } {
            set keep 0
          }
        }
      }
      if { [sinks_slack $sinks input max] < min($::setup_margin, $sinks_setup)
           || [sinks_slack $sinks output min] < min($::hold_margin, $sinks_hold)
           || ($step == "SL" && [slvt_share] > $::env(ECO_SLVT_PERCENT)) } {
        set keep 0
      }
      if { $keep } {
        set best [get_property $endpoint slack_$kind]
        set best_ref $stem$step
      }
      replace_cell $inst $ref
    }
    if { $best_ref != $ref } {
      replace_cell $inst $best_ref
      puts $::swap_log "[get_full_name $inst] $ref $best_ref $reason at $name"
      incr ::swaps
      incr count
    }
  }
  return $count
}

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
