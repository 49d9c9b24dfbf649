# Procedures of the top's threshold-voltage swaps, shared by the ECO's swap
# step (top_eco.tcl) and its touch-up on the inserted and routed database
# (top_eco_touch.tcl). They read the globals setup_margin, hold_margin,
# swap_log and swaps of the script that sources them.

# A clock chain stops at a cell with more than this many sinks below it,
# which keeps each step's checks short
set ::clock_sink_limit 300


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
