# Top ECO, touch-up: threshold-voltage swaps on the inserted and routed
# database, timed on its own extraction
#
# The insertion step (top_eco_insert.tcl) decides with estimates: its new
# nets have lumped loads from their pins' span, and its new cells carry the
# lost wire delay as instance derates until they are routed. Routed and
# extracted, its result can read some picoseconds worse than the step's
# own timing, by more than the margins, on the paths through its new cells
# and nets. Here the inserted database is extracted as the final stage
# extracts it, and the endpoints under the margins are mended by swaps
# alone, which keep every wire, so that this session's timing is the
# routed result's.
#
# TOUCH_STEP=extract writes the parasitics in a session of its own (the
# extraction rewrites the wires' encoding in the database that a later
# stage reads); TOUCH_STEP=swap makes the swaps and writes 5_route.odb.
# The shift-mode list that the swap step reads is written in between by
# top_eco_shift.tcl on the same database and parasitics.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

set design_file 5_4_eco_result.odb
set spef_file $::env(RESULTS_DIR)/5_5_touch.spef

if { $::env(TOUCH_STEP) == "extract" } {
  load_design $design_file 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  exit
}
if { $::env(TOUCH_STEP) != "swap" } {
  utl::error FLW 920 "ECO touch: unknown step $::env(TOUCH_STEP)"
}

set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design $design_file $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]
set_propagated_clock [all_clocks]
# Read the constraints again on the extracted wires, whose port budgets
# refer to the mean clock arrival (top_eco.tcl says why)
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set swap_file $::env(REPORTS_DIR)/5_5_touch_swaps.rpt
set swap_log [open $swap_file w]
puts $swap_log "# instance from to reason"
source [file join [file dirname [info script]] top_eco_lib.tcl]
set ::swaps 0

# Shift mode times the port paths shorter than this mode, by as much as
# the offsets below at each corner (the configuration ports, where the
# difference is largest), so a swap that speeds a path up keeps that
# corner's offset more hold in hand than the margin, or no less than the
# path had. The offset is taken per corner because the difference shrinks
# from SS to FF, and the SS offset at every corner would bar swaps on the
# configuration ports' setup paths that shift mode's hold does not need
# barred. A capture register's step, whose paths are not only port paths,
# keeps the largest offset at every corner.
set shift_offsets [dict create slow 12.0 typ 7.6 fast 4.4]
set guarded_hold [expr { $hold_margin + 12.0 }]

report_state "inserted and routed, before the touch-up ($::env(ECO_SDC))"
set setup_start [worst_slack max slow]
set hold_start [worst_hold]

# Hold targets: every endpoint under the margin here, and every endpoint
# of the shift-mode list with the slack here that brings its shift-mode
# slack to the margin, as in the insertion step
proc hold_slack { endpoint corner } {
  set slack 1e9
  foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner] {
    set slack [get_property $path slack]
  }
  return $slack
}
set targets [dict create]
set shift_only 0
set list [open $::env(REPORTS_DIR)/5_5_touch_shift_hold.rpt]
foreach line [split [read $list] "\n"] {
  if { [regexp {^(\S+) (slow|fast|typ) (-?[0-9.]+)$} $line -> endpoint corner slack] } {
    set here [hold_slack $endpoint $corner]
    if { $here >= 1e9 } {
      puts [format "ECO touch: %s has no path in this mode, %.1f ps in shift mode at %s, left" $endpoint $slack $corner]
      incr shift_only
      continue
    }
    dict set targets $endpoint $corner [expr { $here + $hold_margin - $slack }]
  } elseif { $line != "" && ![string match "#*" $line] } {
    utl::error FLW 921 "ECO touch: unparsed line in the shift-mode hold list: $line"
  }
}
close $list
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint is_port] } {
      continue
    }
    set name [get_full_name $endpoint]
    if { ![dict exists $targets $name $corner] || [dict get $targets $name $corner] < $hold_margin } {
      dict set targets $name $corner $hold_margin
    }
  }
}
set high_targets {}
dict for {name corners} $targets {
  dict for {corner need} $corners {
    if { $need > $hold_margin } {
      lappend high_targets $name $corner $need
    }
  }
}
puts "ECO touch: [dict size $targets] hold endpoints with a target, [expr { [llength $high_targets] / 3 }] above the margin, $shift_only shift-mode endpoints without a path here"

# The insertion step's estimates against this extraction, before any swap:
# every endpoint that either side puts within 30 ps of failing, by how much
# the routed slack differs from the step's estimate, most optimistic
# estimate first (reports only)
set view_file $::env(REPORTS_DIR)/5_4_eco_insert_view.rpt
if { [file exists $view_file] } {
  set estimates [dict create]
  set view [open $view_file]
  foreach line [split [read $view] "\n"] {
    if { [regexp {^(\S+) (max|min) (slow|fast|typ) (-?[0-9.]+)$} $line -> name kind corner slack] } {
      dict set estimates [list $name $kind $corner] $slack
    } elseif { $line != "" && ![string match "#*" $line] } {
      utl::error FLW 923 "ECO touch: unparsed line in the insertion step's view: $line"
    }
  }
  close $view
  set routed [dict create]
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 60.0] {
        dict set routed [list [get_full_name [get_property $path endpoint]] $kind $corner] [get_property $path slack]
      }
    }
  }
  set rows {}
  dict for {key estimate} $estimates {
    if { [dict exists $routed $key] } {
      set real [dict get $routed $key]
      lappend rows [list [expr { $real - $estimate }] $key [format %.2f $estimate] [format %.2f $real]]
    } else {
      lappend rows [list [expr { 60.0 - $estimate }] $key [format %.2f $estimate] ">60"]
    }
  }
  dict for {key real} $routed {
    if { $real < 30.0 && ![dict exists $estimates $key] } {
      lappend rows [list [expr { $real - 30.0 }] $key ">30" [format %.2f $real]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set compare [open $::env(REPORTS_DIR)/5_5_touch_compare.rpt w]
  puts $compare "# routed minus estimated slack (ps, bounds where one side is beyond its list), endpoint, check, corner, estimate, routed"
  set optimistic 0
  foreach row $rows {
    lassign $row difference key estimate real
    puts $compare [format "%8.2f %s %s %s %s %s" $difference {*}$key $estimate $real]
    if { $difference < -5.0 } {
      incr optimistic
    }
  }
  close $compare
  puts [format "ECO touch: %d endpoints compared with the insertion step's estimates, %d read over 5 ps worse routed" \
          [llength $rows] $optimistic]
  foreach row [lrange $rows 0 9] {
    lassign $row difference key estimate real
    puts [format "ECO touch:   %8.2f ps %s %s %s (estimate %s, routed %s)" $difference {*}$key $estimate $real]
  }
} else {
  puts "ECO touch: no insertion view in $view_file (the stage ran without its insertion step), estimates not compared"
}

# The corner at which an endpoint lies furthest under its target, and by
# how much
proc deficit { endpoint } {
  set worst 0
  set worst_corner ""
  dict for {corner need} [dict get $::targets $endpoint] {
    set short [expr { $need - [hold_slack $endpoint $corner] }]
    if { $short > $worst } {
      set worst $short
      set worst_corner $corner
    }
  }
  return [list $worst $worst_corner]
}

# Every swap is kept only where its own goal gains, the other check of
# every path through the cell stays within its margin (or no lower than
# it was), and the design's shortfall under the margins falls in the kind
# being mended and does not grow in the other. A swap changes its cell's
# input capacitance, and with it the delay of the driver's other loads and,
# at a register or clock cell, of the clock net, which the path checks
# alone do not see: a trial of this script on the partition's route, with
# 30 and 20 ps margins and only the worst slacks guarded, took the worst
# setup slack at SS from 14.8 to 5.2 ps by its hold swaps, and with 20 and
# 12 ps margins left scan input pins that had met the hold margin at
# 10.4 ps.
#
# The shortfall of a kind is the sum over its endpoints of what each lacks
# of its margin: setup at every corner, hold at each corner against the
# margin or the endpoint's target, whichever is higher.
proc shortfalls {} {
  set setup 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::setup_margin] {
    set setup [expr { $setup + $::setup_margin - [get_property $path slack] }]
  }
  set hold 0.0
  set counted [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::hold_margin] {
      set name [get_full_name [get_property $path endpoint]]
      set need $::hold_margin
      if { [dict exists $::targets $name $corner] } {
        set need [expr { max($need, [dict get $::targets $name $corner]) }]
      }
      set hold [expr { $hold + max(0.0, $need - [get_property $path slack]) }]
      dict set counted "$name $corner" 1
    }
  }
  foreach {name corner need} $::high_targets {
    if { ![dict exists $counted "$name $corner"] } {
      set hold [expr { $hold + max(0.0, $need - [hold_slack $name $corner]) }]
    }
  }
  return [list $setup $hold]
}

# Whether the shortfall of the kind being mended (setup or hold) fell from
# before and the other's did not grow
proc shortfall_ok { before kind } {
  lassign $before setup_before hold_before
  lassign [shortfalls] setup hold
  if { $kind == "setup" } {
    return [expr { $setup < $setup_before - 0.05 && $hold <= $hold_before + 0.01 }]
  }
  return [expr { $hold < $hold_before - 0.05 && $setup <= $setup_before + 0.01 }]
}

# The worst hold slack of the paths through an instance's outputs at each
# corner
proc corner_holds { inst } {
  set holds [dict create]
  foreach corner $::env(CORNERS) {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      foreach path [find_timing_paths -through $pin -path_delay min -scenes $corner] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
    dict set holds $corner $worst
  }
  return $holds
}

# Try one swap: goal is a command that gives the slack being mended, other
# the check ("max" or "min") that the paths through the cell must keep
# within other_margin. A setup swap (other "min") keeps the hold of the
# paths through the cell at each corner within the margin plus that
# corner's shift-mode offset, or no lower than it was.
proc touch_swap { inst ref goal other other_margin reason } {
  set kind [expr { $other == "min" ? "setup" : "hold" }]
  set goal_before [{*}$goal]
  if { $other == "min" } {
    set other_before [corner_holds $inst]
  } else {
    set other_before [output_slack $inst $other]
  }
  set before [shortfalls]
  try_swap $inst $ref
  set keep [expr { [{*}$goal] > $goal_before + 0.05 && [shortfall_ok $before $kind] }]
  if { $keep && $other == "min" } {
    dict for {corner hold} [corner_holds $inst] {
      set need [expr { $::hold_margin + [dict get $::shift_offsets $corner] }]
      if { $hold < min($need, [dict get $other_before $corner]) } {
        set keep 0
      }
    }
  } elseif { $keep } {
    set keep [expr { [output_slack $inst $other] >= min($other_margin, $other_before) }]
  }
  return [keep_swap $keep $inst $reason]
}

# Step a capture register to each other threshold voltage in turn and keep
# the best that passes: the endpoint gains, every other check at the
# register and every path that it launches stay within their margins
proc touch_capture { endpoint goal kind_margins kind reason } {
  set inst [get_cells -of_objects [get_pins $endpoint]]
  set ref [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $ref -> stem vt] } {
    return 0
  }
  set before [dict create]
  foreach check {max min} {
    dict set before input $check [input_slack $inst $check]
    dict set before output $check [output_slack $inst $check]
  }
  set totals [shortfalls]
  set best_ref $ref
  set best [{*}$goal]
  foreach step {R L SL} {
    if { $step == $vt } {
      continue
    }
    replace_cell $inst $stem$step
    set keep [expr { [{*}$goal] > $best + 0.05 && [shortfall_ok $totals $kind] }]
    foreach check {max min} {
      foreach side {input output} {
        if { [${side}_slack $inst $check] < min([dict get $kind_margins $check], [dict get $before $side $check]) } {
          set keep 0
        }
      }
    }
    if { $keep } {
      set best [{*}$goal]
      set best_ref $stem$step
    }
    replace_cell $inst $ref
  }
  if { $best_ref == $ref } {
    return 0
  }
  replace_cell $inst $best_ref
  puts $::swap_log "[get_full_name $inst] $ref $best_ref $reason"
  incr ::swaps
  return 1
}

proc setup_goal { endpoint } {
  return [get_property [get_pins $endpoint] slack_max]
}
proc hold_goal { endpoint corner } {
  return [hold_slack $endpoint $corner]
}

# Setup: speed up the cells of each endpoint's worst path under the margin,
# slowest stage first, one step at a time, keeping the guarded hold through
# every swapped cell, then step its capture register
set setup_swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set moved 0
  foreach name [endpoints_under max $setup_margin] {
    set path [worst_path max [get_pins $name]]
    if { $path == "" } {
      continue
    }
    foreach inst [path_cells $path] {
      if { [setup_goal $name] >= $setup_margin } {
        break
      }
      set faster [next_vt [get_property $inst ref_name] faster]
      if { $faster == "" } {
        continue
      }
      set kept [touch_swap $inst $faster [list setup_goal $name] min $guarded_hold "touch setup at $name"]
      incr setup_swaps $kept
      incr moved $kept
    }
  }
  if { $moved == 0 || [slvt_share] > $::env(ECO_SLVT_PERCENT) } {
    break
  }
}
puts "ECO touch: $setup_swaps setup swaps"
set capture_swaps 0
foreach name [endpoints_under max $setup_margin] {
  incr capture_swaps [touch_capture $name [list setup_goal $name] \
                        [dict create max $setup_margin min $guarded_hold] setup "touch setup capture at $name"]
}
puts "ECO touch: $capture_swaps setup capture swaps"
report_state "after the setup swaps"

# Hold: slow down the cells of each short endpoint's shortest path at its
# worst corner, slowest stage first, one step at a time, keeping the setup
# of every path through the cell within its margin, then step its capture
# register
set hold_swaps 0
for { set round 0 } { $round < 3 } { incr round } {
  set moved 0
  foreach endpoint [dict keys $targets] {
    lassign [deficit $endpoint] short corner
    if { $short <= 0 } {
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner] 0]
    if { $path == "" } {
      continue
    }
    foreach inst [path_cells $path] {
      lassign [deficit $endpoint] short corner
      if { $short <= 0 } {
        break
      }
      set slower [next_vt [get_property $inst ref_name] slower]
      if { $slower == "" } {
        continue
      }
      set kept [touch_swap $inst $slower [list hold_goal $endpoint $corner] max $setup_margin \
                  "touch hold at $endpoint ($corner)"]
      incr hold_swaps $kept
      incr moved $kept
    }
  }
  if { $moved == 0 } {
    break
  }
}
puts "ECO touch: $hold_swaps hold swaps"
set capture_swaps 0
foreach endpoint [dict keys $targets] {
  lassign [deficit $endpoint] short corner
  if { $short > 0 } {
    incr capture_swaps [touch_capture $endpoint [list hold_goal $endpoint $corner] \
                          [dict create max $setup_margin min $hold_margin] hold "touch hold capture at $endpoint ($corner)"]
  }
}
puts "ECO touch: $capture_swaps hold capture swaps"
report_state "after the hold swaps"

# Hold still short: speed up the capture register's clock through the clock
# cells above it, nearest first, within the margins of every sink below the
# swapped cell and the global guard
set chain_swaps 0
foreach endpoint [dict keys $targets] {
  if { [lindex [deficit $endpoint] 0] <= 0 } {
    continue
  }
  set capture [get_cells -of_objects [get_pins $endpoint]]
  set clock_pin [get_pins -of_objects $capture -filter "is_clock==1"]
  if { [llength $clock_pin] != 1 } {
    continue
  }
  foreach link [clock_chain $clock_pin] {
    lassign [deficit $endpoint] short corner
    if { $short <= 0 } {
      break
    }
    lassign $link cell sinks
    set faster [next_vt [get_property $cell ref_name] faster]
    if { $faster == "" } {
      continue
    }
    set goal_before [hold_slack $endpoint $corner]
    set sinks_setup [sinks_slack $sinks input max]
    set sinks_hold [sinks_slack $sinks output min]
    set totals [shortfalls]
    try_swap $cell $faster
    set keep [expr { [hold_slack $endpoint $corner] > $goal_before + 0.05
                     && [sinks_slack $sinks input max] >= min($setup_margin, $sinks_setup)
                     && [sinks_slack $sinks output min] >= min($hold_margin, $sinks_hold)
                     && [shortfall_ok $totals hold] }]
    incr chain_swaps [keep_swap $keep $cell "touch clock of [get_full_name $capture] for $endpoint"]
  }
}
puts "ECO touch: $chain_swaps clock chain swaps"
close $swap_log

report_state "after the touch-up"
puts [format "ECO touch: %d swaps, SLVT share %.1f%%, list in %s" $::swaps [slvt_share] $swap_file]
set left 0
dict for {endpoint corners} $targets {
  lassign [deficit $endpoint] short corner
  if { $short > 0 } {
    puts [format "ECO touch: %s still %.1f ps short of its target at %s" $endpoint $short $corner]
    incr left
  }
}
puts "ECO touch: $left hold endpoints left short of their targets"
set ends_file $::env(REPORTS_DIR)/5_5_touch_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -slack_max $setup_margin -format end > $ends_file
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin -format end >> $ends_file
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap input_pins} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/5_5_touch_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap input_pins} \
  -format full_clock_expanded >> $::env(REPORTS_DIR)/5_5_touch_paths.rpt

# Stop if the swaps left the worst setup or hold slack below the start
set setup_end [worst_slack max slow]
set hold_end [worst_hold]
puts [format "ECO touch: worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
  $setup_start $setup_end $hold_start $hold_end]
if { $setup_end < $setup_start || $hold_end < $hold_start } {
  utl::error FLW 922 "ECO touch: the swaps left a worst slack below the start's"
}

# No instance moved or changed its size; hand on the database
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_5_touch.odb
file rename -force $::env(RESULTS_DIR)/5_5_touch.odb $::env(RESULTS_DIR)/5_route.odb
