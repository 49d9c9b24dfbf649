# Top ECO, insertion: driver clones on the nets whose far pins break the
# slew limits, input buffers moved to their ports where the port's wire
# spends a setup path, and delay cells on paths short of hold in either
# mode, nearest their endpoints, placed among the routed cells and routed
# incrementally
#
# The swaps (top_eco.tcl) cannot shorten a wire or lengthen a path of RVT
# cells with hold buffers. After them, on route-7, port paths of the
# configuration decoder and the output FIFO missed hold by up to 12 ps in
# shift mode and 4 ps in the functional mode, the decoder's setup by 1.4 ps
# on a port whose buffer sat 61 um from it, and three clock leaf nets and
# one data net broke the slew limits at their far pins.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design 5_route.odb $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]
set_propagated_clock [all_clocks]
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Global routing follows every netlist change from here on
remove_fillers
global_route -start_incremental
set ::new_cells {}
set ::touched [dict create]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set log_file $::env(REPORTS_DIR)/5_4_eco_inserts.rpt
set ::insert_log [open $log_file w]
puts $::insert_log "# cell master at reason"

# Wire capacitance of a new net before it is routed, from its pins' span
# (0.2 fF/um, about the extracted figure of the top's M2 to M5 wires)
proc estimate_load { net } {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 }]
  set_load [expr { 0.2 * $span }] $net
}

# Wire capacitance of a net in fF, from its parasitics while it has them
proc wire_load { net } {
  return [expr { [sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e15 }]
}

# A pin's latest or earliest arrival over both edges, or "" where the pin
# has none (an edge that no path reaches reads infinite)
proc pin_arrival { pin kind } {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if { [string is double -strict $value] && abs($value) < 1e20 } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { $kind == "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values] }]
}

# Derate a buffer so that its delay, late and early, grows by the given
# amounts (the design's derates are 0.95 and 1.05)
proc carry_delay { cell_name extra_max extra_min } {
  set cell [get_cells $cell_name]
  set_timing_derate -early -cell_delay 0.95 $cell
  set_timing_derate -late -cell_delay 1.05 $cell
  foreach kind {max min} extra [list $extra_max $extra_min] factor {1.05 0.95} {
    set input [pin_arrival [get_pins $cell_name/A] $kind]
    set output [pin_arrival [get_pins $cell_name/Y] $kind]
    if { $input == "" || $output == "" } {
      continue
    }
    set delay [expr { max(1.0, $output - $input) }]
    set derate [expr { $factor * (1.0 + max(0.0, $extra) / $delay) }]
    set_timing_derate [expr { $kind == "max" ? "-late" : "-early" }] -cell_delay $derate $cell
  }
}

# Carry into an inserted buffer what its input lost of the arrival that
# the pin had before
proc carry_wire { cell_name arrival_max arrival_min } {
  set lost {}
  foreach kind {max min} arrival [list $arrival_max $arrival_min] {
    set input [pin_arrival [get_pins $cell_name/A] $kind]
    if { $arrival == "" || $input == "" } {
      lappend lost 0.0
    } else {
      lappend lost [expr { max(0.0, $arrival - $input) }]
    }
  }
  carry_delay $cell_name {*}$lost
  return $lost
}

# The delay of the wire from an input port to a load pin, latest or
# earliest
proc port_wire_delay { port pin kind } {
  set path [lindex [find_timing_paths -from $port -through $pin -path_delay $kind] 0]
  if { $path == "" } {
    return 0.0
  }
  set points [get_property $path points]
  return [expr { max(0.0, [get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]) }]
}

# An endpoint's setup slack at SS, or 1e9 where no path reaches it
proc setup_slack { endpoint } {
  set slack 1e9
  foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes slow] {
    set slack [get_property $path slack]
  }
  return $slack
}

proc worst_slack_all { kind } {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc report_hold { title } {
  puts "ECO insert: $title"
  foreach corner $::env(CORNERS) {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set setup [expr { min($setup, [get_property $path slack]) }]
    }
    puts [format "ECO insert:   %-4s setup %7.1f ps, hold %7.1f ps" $corner $setup $worst]
  }
}
report_hold "after the swaps"

# Slew: clone the driver of each net whose far pins break the limit (clock
# pins 60 ps, other pins 320 ps, each with a tenth to spare), and move the
# far pins to the clone, placed on the way from the driver to their centre
# (below says how far). The clone has the driver's cell and input, and
# drives the far pins alone, so they arrive later by about the clone's
# delay.
#
# Until it is routed, the clone's input has no wire in the extracted
# parasitics and would switch at the driver's input. Its cell delay is
# scaled in this session (an instance derate) so that the far pins arrive
# as the old wire's delay plus the clone's own, and every later decision
# sees that. Sign-off times the routed clone.
set clock_slew_target 54.0
set data_slew_target 300.0
set clone_count 0
set nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  set target [expr { [get_property $pin is_clock] ? $clock_slew_target : $data_slew_target }]
  if { $slew > $target } {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] [list $net $target]
  }
}
dict for {net_name entry} $nets {
  lassign $entry net target
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    puts "ECO insert: $net_name has no single driver, left as it is"
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  set inputs [get_pins -of_objects $driver_cell -filter "direction==input"]
  if { [llength $inputs] != 1 || ![regexp {^BUF} $master] } {
    puts "ECO insert: $net_name is driven by $master, not a buffer, left as it is"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set slews {}
  foreach load $loads {
    lappend slews [get_property $load slew_max]
  }
  set low [tcl::mathfunc::min {*}$slews]
  set high [tcl::mathfunc::max {*}$slews]
  set far {}
  set x 0
  set y 0
  foreach load $loads slew $slews {
    if { $slew > ($low + $high) / 2.0 } {
      lappend far $load
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
      set x [expr { $x + $lx }]
      set y [expr { $y + $ly }]
    }
  }
  if { [llength $far] == 0 || [llength $far] == [llength $loads] } {
    puts "ECO insert: $net_name has no far group of pins ([llength $loads] loads), left as it is"
    continue
  }
  set x [expr { $x / [llength $far] / 1000.0 }]
  set y [expr { $y / [llength $far] / 1000.0 }]
  # The clone's input wire loads the driver before it, which was sized for
  # the input net as it is, and which no parasitics of this session show
  # until sign-off. A clone placed at its far pins adds their whole span to
  # that input net: a small driver before a large clone, such as a clock
  # tree's balance buffer before a leaf buffer, then switches with a slow
  # edge, and every path behind it loses setup that this step does not
  # see. So the clone goes from its driver towards the far pins' centre
  # only as far as the input net's own wire is long (0.2 fF/um, as for
  # estimate_load): the input wire at most doubles, and the rest of the
  # way is the clone's own output wire, which it drives for the far pins
  # alone.
  lassign [[sta::sta_to_db_inst $driver_cell] getLocation] dx dy
  set dx [expr { $dx / 1000.0 }]
  set dy [expr { $dy / 1000.0 }]
  set input_net [get_nets -of_objects $inputs]
  set reach [expr { [wire_load $input_net] / 0.2 }]
  set distance [expr { abs($x - $dx) + abs($y - $dy) }]
  if { $distance > $reach } {
    set part [expr { $reach / $distance }]
    set x [expr { $dx + ($x - $dx) * $part }]
    set y [expr { $dy + ($y - $dy) * $part }]
  }
  # The old wire's delay from the driver's output to the far pins, and the
  # worst setup and hold slack at the far pins and around their registers
  # Only arrivals that a path reaches count: an edge that no path reaches
  # reads infinite, and on route-8 one such net stopped the session with a
  # domain error
  set driver_arrival [pin_arrival $driver max]
  set wire_delay 0.0
  set timed 0
  foreach load $far {
    set load_arrival [pin_arrival $load max]
    if { $driver_arrival != "" && $load_arrival != "" } {
      set wire_delay [expr { $wire_delay + $load_arrival - $driver_arrival }]
      incr timed
    }
  }
  set wire_delay [expr { $timed > 0 ? $wire_delay / $timed : 0.0 }]
  set before_setup [worst_slack_all max]
  set name [string map {/ _ [ _ ] _ . _ $ _} [get_full_name $driver_cell]]_clone
  set new_net ${name}_net
  make_instance $name $master
  lappend ::new_cells [$block findInst $name]
  dict set ::touched [sta::sta_to_db_net $net] 1
  dict set ::touched [sta::sta_to_db_net $input_net] 1
  # The network's make_net does not create the net here, odb does
  odb::dbNet_create $block $new_net
  connect_pin $input_net [get_pins $name/A]
  connect_pin $new_net [get_pins $name/Y]
  foreach load $far {
    disconnect_pin $net $load
    connect_pin $new_net $load
  }
  set inst [$block findInst $name]
  $inst setLocation [expr { round($x * 1000) }] [expr { round($y * 1000) }]
  $inst setPlacementStatus PLACED
  if { [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
    [$block findNet $new_net] setSigType CLOCK
  }
  dict set ::touched [$block findNet $new_net] 1
  estimate_load [get_nets $new_net]
  set clone_pin [get_pins $name/Y]
  set clone_output [pin_arrival $clone_pin max]
  set clone_input [pin_arrival [get_pins $name/A] max]
  set clone_delay [expr { $clone_output != "" && $clone_input != "" ? $clone_output - $clone_input : 0.0 }]
  set scale [expr { 1.0 + max(0.0, $wire_delay) / max(1.0, $clone_delay) }]
  set_timing_derate -early -cell_delay [expr { 0.95 * $scale }] [get_cells $name]
  set_timing_derate -late -cell_delay [expr { 1.05 * $scale }] [get_cells $name]
  set after_setup [worst_slack_all max]
  puts [format "ECO insert: clone %s: old wire %.1f ps, clone %.1f ps, scale %.2f, worst setup %.1f -> %.1f ps" \
          $name $wire_delay $clone_delay $scale $before_setup $after_setup]
  puts $::insert_log [format "%s %s %.2f,%.2f slew %.1f ps at %d far pins of %s, %.1f of %.1f um from its driver" \
    $name $master $x $y $high [llength $far] $net_name [expr { min($distance, $reach) }] $distance]
  incr clone_count
}
puts "ECO insert: $clone_count driver clones"
report_hold "after the clones"

# Setup: where an endpoint under the margin is reached from an input port
# whose buffer the placer put far from the port, the port's wire, driven by
# the port's weak driver, is a large part of the path (cfg_data[1] to the
# configuration decoder: 61 um, 15.5 fF and 40 ps at SS on route-7). The
# buffer moves next to its port, where it drives that wire itself. Every
# path from the port gets faster, its shortest ones as well, which this
# session, with the old wires' parasitics, does not see: a move is made
# only where the port's paths have 30 ps of hold slack at every corner, which
# covers the gain (about 25 ps at SS for 61 um) and the shift mode's 12 ps
# less on port paths, and sign-off times the routed result.
set move_distance 20.0
set move_hold 30.0
set moved [dict create]
# Read the paths before any other search, which frees them
set setup_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  set start [get_property $path startpoint]
  if { [get_property $start is_port] } {
    lappend setup_ends [list [get_full_name $start] [get_full_name [get_property $path endpoint]] \
                          [get_property $path slack]]
  }
}
foreach setup_end $setup_ends {
  lassign $setup_end port_name end_name end_slack
  set start [get_ports $port_name]
  set loads [get_pins -of_objects [get_nets $port_name] -filter "direction==input"]
  if { [llength $loads] != 1 || [dict exists $moved $port_name] } {
    continue
  }
  set buffer [get_cells -of_objects $loads]
  if { ![regexp {^BUF} [get_property $buffer ref_name]] } {
    continue
  }
  set hold 1e9
  foreach corner $::env(CORNERS) {
    foreach hold_path [find_timing_paths -from $start -path_delay min -scenes $corner] {
      set hold [expr { min($hold, [get_property $hold_path slack]) }]
    }
  }
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    puts "ECO insert: port $port_name not found in the database, its buffer is left"
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inst [sta::sta_to_db_inst $buffer]
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $port_x) + abs($y - $port_y)) / 1000.0 }]
  if { $distance < $move_distance || $hold < $move_hold } {
    puts [format "ECO insert: %s buffer %.1f um from its port, hold %.1f ps, left" $port_name $distance $hold]
    continue
  }
  # The session keeps the nets' routed parasitics, which the move makes
  # wrong: the port's wire becomes the buffer's. Both nets get lumped
  # loads as they will be (the port next to the buffer, about 2.5 um of
  # wire; the buffer's output with both wires). A lumped load leaves out
  # the wire's own delay, which the router's new wire may or may not keep:
  # the buffer carries the old wire's delay in its late delay and none of
  # it in its early delay, so that the session errs towards failing both
  # setup and hold. On route-7, cfg_data[1]'s buffer, moved 63.8 um,
  # had 14.9 fF and 39.9 ps of wire at SS; the session then read setup at
  # commit_taken 7.5 ps, where final-8, routed and extracted, reads 29.2 ps
  # or more on the port's paths.
  set input_pin [lindex $loads 0]
  set output_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
  set port_load [wire_load [get_nets $port_name]]
  set output_load [wire_load $output_net]
  set wire_max [port_wire_delay $start $input_pin max]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr { min(max($port_x, [$core xMin]), [$core xMax] - $width) }]
  set new_y [expr { min(max($port_y, [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $new_x $new_y
  set_load 0.5 [get_nets $port_name]
  set_load [expr { $port_load + $output_load }] $output_net
  carry_delay [get_full_name $buffer] $wire_max 0.0
  set after_setup [setup_slack $end_name]
  puts [format "ECO insert: %s moved to its port: wire %.1f fF and %.1f ps, setup at %s %.1f -> %.1f ps" \
          [get_full_name $buffer] $port_load $wire_max $end_name $end_slack $after_setup]
  dict set moved $port_name 1
  lappend ::new_cells $inst
  foreach pin [get_pins -of_objects $buffer] {
    set net [get_nets -of_objects $pin]
    if { $net != "" } {
      dict set ::touched [sta::sta_to_db_net $net] 1
    }
  }
  puts $::insert_log [format "%s %s moved %.1f um to %.2f,%.2f next to its port %s for setup at %s (%.1f ps), the port's hold %.1f ps" \
    [get_full_name $buffer] [get_property $buffer ref_name] $distance [expr { $new_x / 1000.0 }] [expr { $new_y / 1000.0 }] \
    $port_name $end_name $end_slack $hold]
}
puts "ECO insert: [dict size $moved] input buffers moved to their ports"

# Setup: sizing. Where an endpoint is still under the margin, each standard
# cell on its worst path is tried at the larger drives of its own function
# and threshold voltage, and kept at the one that gains most at the
# endpoint, as long as every path through it keeps the hold margin plus the
# shift mode's 12 ps offset on port paths at every corner. On route-9 the
# configuration decoder's port paths to commit_taken, commit_ok and
# clear_ok missed setup by up to 41.1 ps after the swaps, through seven
# gates of SLVT cells at their smallest drives, and their hold slack left
# no room for an earlier capture clock (each endpoint's setup and
# shift-mode hold slack summed to -6 to -16 ps). A sized cell is legalized
# with the new cells, and its nets are routed again.
proc larger_drives { master } {
  if { ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive suffix vt] } {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells "*/${base}x*_ASAP7_75t_${vt}"] {
    set name [get_name $cell]
    if { [regexp {^.+x([0-9]+)(f?)_ASAP7_75t_} $name -> other] && $other > $drive
         && ![regexp {x[0-9]*p|xp} $name] && [lsearch -exact $found $name] < 0 } {
      lappend found $name
    }
  }
  return $found
}
proc through_hold { pin_name } {
  set hold 1e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay min -scenes $corner] {
      set hold [expr { min($hold, [get_property $path slack]) }]
    }
  }
  return $hold
}
set sized 0
set size_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  lappend size_ends [get_full_name [get_property $path endpoint]]
}
foreach end_name $size_ends {
  set tried [dict create]
  for { set step 0 } { $step < 12 } { incr step } {
    set path [lindex [find_timing_paths -to [get_pins $end_name] -path_delay max -scenes slow] 0]
    if { $path == "" } {
      break
    }
    set slack [get_property $path slack]
    if { $slack >= $setup_margin } {
      break
    }
    set cell_names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [regexp {_ASAP7_75t_} [get_property $cell ref_name]] && [get_pins -quiet [get_full_name $cell]/CLK] == "" } {
        lappend cell_names [get_full_name $cell]
      }
    }
    set best ""
    set best_slack $slack
    foreach cell_name $cell_names {
      if { [dict exists $tried $cell_name] } {
        continue
      }
      dict set tried $cell_name 1
      set master [get_property [get_cells $cell_name] ref_name]
      foreach larger [larger_drives $master] {
        replace_cell [get_cells $cell_name] $larger
        set after [setup_slack $end_name]
        if { $after > $best_slack + 0.5 } {
          set hold 1e9
          foreach pin [get_pins -of_objects [get_cells $cell_name] -filter "direction==output"] {
            set hold [expr { min($hold, [through_hold [get_full_name $pin]]) }]
          }
          if { $hold >= $hold_margin + 12.0 } {
            set best [list $cell_name $larger $master]
            set best_slack $after
          }
        }
        replace_cell [get_cells $cell_name] $master
      }
    }
    if { $best == "" } {
      break
    }
    lassign $best cell_name larger master
    replace_cell [get_cells $cell_name] $larger
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    if { [lsearch -exact $::new_cells $inst] < 0 } {
      lappend ::new_cells $inst
    }
    foreach pin [get_pins -of_objects [get_cells $cell_name]] {
      set net [get_nets -of_objects $pin]
      if { $net != "" } {
        dict set ::touched [sta::sta_to_db_net $net] 1
      }
    }
    puts $::insert_log [format "%s %s from %s for setup at %s, %.1f -> %.1f ps" $cell_name $larger $master $end_name $slack $best_slack]
    incr sized
  }
  puts [format "ECO insert: %s setup %.1f ps after sizing" $end_name [setup_slack $end_name]]
}
puts "ECO insert: $sized cells sized"

# Hold: the shift-mode list from top_eco_shift.tcl. A port path's slack in
# shift mode moves with its slack here, so each listed endpoint gets a
# target here that brings its shift-mode slack to the margin.
set shift [dict create]
set list [open $::env(REPORTS_DIR)/5_4_eco_shift_hold.rpt]
foreach line [split [read $list] "\n"] {
  if { [regexp {^(\S+) (slow|fast|typ) (-?[0-9.]+)$} $line -> endpoint corner slack] } {
    dict set shift $endpoint $corner $slack
  } elseif { $line != "" && ![string match "#*" $line] } {
    utl::error FLW 912 "ECO insert: unparsed line in the shift-mode hold list: $line"
  }
}
close $list

proc hold_slack { endpoint corner } {
  set slack 1e9
  foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner] {
    set slack [get_property $path slack]
  }
  return $slack
}

# The shift-mode endpoints, and the endpoints under the margin here, with
# the slack that each needs here at each corner
set targets [dict create]
# A shift-mode endpoint that no path reaches in the functional mode (the
# scan enable pins, since scan_en is held constant here; a scan input pin is
# reached from the register before it and is timed as any other) cannot be
# timed in this session: it is left to the scan pins' cells below.
set shift_only [dict create]
dict for {endpoint corners} $shift {
  dict for {corner slack} $corners {
    set here [hold_slack $endpoint $corner]
    if { $here >= 1e9 } {
      dict set shift_only $endpoint $corner $slack
      continue
    }
    dict set targets $endpoint $corner [expr { $here + $hold_margin - $slack }]
  }
}

foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    if { ![get_property $endpoint is_port] } {
      set name [get_full_name $endpoint]
      if { ![dict exists $targets $name $corner] || [dict get $targets $name $corner] < $hold_margin } {
        dict set targets $name $corner $hold_margin
      }
    }
  }
}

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

# Insert a delay cell at the data input on the endpoint's shortest path
# that lies nearest the endpoint, one at a time. A pin has to have the
# margin and the SLVT cell's delay at SS (12 ps is taken) in setup slack to
# be tried. The cell is tried as RVT, LVT and SLVT in turn, slowest first,
# and kept in the first that leaves the setup of every path through it
# within the margin and gains hold at the endpoint.
#
# The pin nearest the endpoint delays that endpoint's paths alone, from all
# of its startpoints. On route-7 the pin with the most setup slack was taken
# instead, which lay near the start: the configuration decoder's flops
# commit_ok, clear_ok and layout_ok are each reached in few gates from
# twenty or more ports, so a cell there fixed one port's paths at a time,
# and slowed that port's paths to every other decoder flop, whose setup
# then had no room for their own cells (final-8: 4 cells for layout_ok,
# commit_ok and clear_ok left 10.2 and 7.3 ps short in shift mode).
#
# When the cell goes in, the routed net's parasitics no longer reach the
# pin that now takes its wire's end, the cell's input: the net arrives there
# without its wire's delay (cfg_data[0]'s 65 um port wire: 7.3 ps less at
# SS), and a short net loses its parasitics altogether. On final-8 the step
# read 14.4 and 5.8 ps of setup through two of its cells where sign-off read
# -2.3 and -1.5 ps. So a net left without parasitics gets its wire
# capacitance back as a load, and the cell is derated to carry what is
# still missing of the pin's arrival, in each of the step's decisions.


set hold_steps {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set cell_cost 12.0
set hold_count 0
set refused [dict create]
set roomed [dict create]

# The input pin nearest the endpoint on its shortest path at the corner
# with the setup slack for a cell, or none
proc hold_pin { endpoint corner threshold } {
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner] 0]
  set best ""
  if { $path == "" } {
    return ""
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "input"
         || [dict exists $::refused [get_full_name $pin]] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { ![regexp {_ASAP7_75t_} [get_property $cell ref_name]] } {
      continue
    }
    if { [get_property $pin slack_max] >= $threshold } {
      set best $pin
    }
  }
  return $best
}

# Setup room: where no pin has the setup slack for a cell, the endpoint's
# longest path may run through delay cells that earlier stages put in for
# hold (hold*, port_hold*). On route-7 the configuration decoder's opcode
# bits reach clear_ok through five RVT port_hold buffers each, which leave
# clear_ok 12.9 ps of setup, while its shortest paths, through the
# reduction of the other 28 bits, miss hold in shift mode by 8.8 ps. Such a
# cell is made faster (RVT to LVT to SLVT), one at a time, while every
# path through it keeps the hold margin plus the shift mode's offset on port
# paths (12.0 ps at SS, 7.6 at TT and 4.4 at FF on route-7's configuration
# ports, 12 ps is taken at every corner), until the endpoint has the setup
# slack for a cell, with 4 ps more than a pin needs to be tried, so that an
# SLVT cell there keeps the margin.
set shift_offset 12.0
proc make_room { endpoint need } {
  set swaps 0
  set tried [dict create]
  while { $swaps < 8 } {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes slow] 0]
    if { $path == "" } {
      break
    }
    set slack [get_property $path slack]
    if { $slack >= $need } {
      break
    }
    # Names only: a later search frees the path and its points
    set pin_names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property $pin direction] == "input" } {
        lappend pin_names [get_full_name $pin]
      }
    }
    set swapped 0
    foreach pin_name $pin_names {
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [dict exists $tried $cell_name] || ![regexp {(^|/)(port_)?hold[0-9_]} $cell_name]
           || ![regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $master -> base vt] } {
        continue
      }
      dict set tried $cell_name 1
      set faster [expr { $vt == "R" ? "${base}L" : "${base}SL" }]
      replace_cell [get_cells $cell_name] $faster
      set hold 1e9
      foreach corner $::env(CORNERS) {
        foreach hold_path [find_timing_paths -through [get_pins $pin_name] -path_delay min -scenes $corner] {
          set hold [expr { min($hold, [get_property $hold_path slack]) }]
        }
      }
      if { $hold < $::hold_margin + $::shift_offset } {
        replace_cell [get_cells $cell_name] $master
        continue
      }
      set after [setup_slack $endpoint]
      puts $::insert_log [format "%s %s from %s for setup room at %s, %.1f -> %.1f ps, hold through it %.1f ps" \
        $cell_name $faster $master $endpoint $slack $after $hold]
      incr swaps
      set swapped 1
      break
    }
    if { !$swapped } {
      break
    }
  }
  return $swaps
}

for { set round 0 } { $round < 6 } { incr round } {
  set inserted 0
  foreach endpoint [dict keys $targets] {
    lassign [deficit $endpoint] short corner
    if { $short <= 0 } {
      continue
    }
    set threshold [expr { $cell_cost + $setup_margin }]
    set best [hold_pin $endpoint $corner $threshold]
    if { $best == "" && ![dict exists $roomed $endpoint] } {
      dict set roomed $endpoint 1
      if { [make_room $endpoint [expr { $threshold + 4.0 }]] > 0 } {
        set best [hold_pin $endpoint $corner $threshold]
      }
    }
    if { $best == "" } {
      puts [format "ECO insert: %s short by %.1f ps at %s, no pin on its path with %.0f ps of setup slack" \
              $endpoint $short $corner [expr { $cell_cost + $setup_margin }]]
      dict unset targets $endpoint
      continue
    }
    set pin_name [get_full_name $best]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $best]] getLocation] x y
    set before [hold_slack $endpoint $corner]
    set old_net [get_nets -of_objects $best]
    set old_load [wire_load $old_net]
    set arrival_max [pin_arrival $best max]
    set arrival_min [pin_arrival $best min]
    insert_buffer -buffer_cell [lindex $hold_steps 0] -load_pins [list $best] \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
      -buffer_name eco_hold -net_name eco_hold_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $best] -filter "direction==output"]]
    set buffer_name [get_full_name $buffer]
    set buffer_input [get_nets -of_objects [get_pins $buffer_name/A]]
    set buffer_output [get_nets -of_objects [get_pins $buffer_name/Y]]
    if { [wire_load $buffer_input] == 0.0 } {
      set_load $old_load $buffer_input
    }
    set lost [carry_wire $buffer_name $arrival_max $arrival_min]
    set after [hold_slack $endpoint $corner]
    set setup [get_property [get_pins $buffer_name/A] slack_max]
    foreach step [lrange $hold_steps 1 end] {
      if { $setup >= $setup_margin } {
        break
      }
      replace_cell $buffer $step
      set lost [carry_wire $buffer_name $arrival_max $arrival_min]
      set after [hold_slack $endpoint $corner]
      set setup [get_property [get_pins $buffer_name/A] slack_max]
    }
    set hold_cell [get_property $buffer ref_name]
    puts $::insert_log [format "%s %s %.2f,%.2f hold at %s, %s %.1f -> %.1f ps at %s, setup through it %.1f ps, wire %.1f fF, %.1f and %.1f ps carried" \
      [get_full_name $buffer] $hold_cell [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $pin_name \
      $endpoint $before $after $corner $setup $old_load {*}$lost]
    if { $after < $before + 0.5 || $setup < $setup_margin } {
      # Take the cell out again and reconnect the pin
      disconnect_pin $buffer_output $best
      disconnect_pin $buffer_input [get_pins $buffer_name/A]
      disconnect_pin $buffer_output [get_pins $buffer_name/Y]
      connect_pin $buffer_input $best
      delete_instance $buffer
      delete_net $buffer_output
      dict set refused $pin_name 1
      dict set ::touched [sta::sta_to_db_net $buffer_input] 1
      puts $::insert_log "$buffer_name removed again"
      puts "ECO insert: $pin_name did not serve (hold $before -> $after, setup $setup), no cell there"
      continue
    }
    estimate_load $buffer_output
    lappend ::new_cells [sta::sta_to_db_inst $buffer]
    dict set ::touched [sta::sta_to_db_net $buffer_input] 1
    dict set ::touched [sta::sta_to_db_net $buffer_output] 1
    incr hold_count
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
puts "ECO insert: $hold_count hold cells"
dict for {endpoint corners} $targets {
  lassign [deficit $endpoint] short corner
  if { $short > 0 } {
    puts [format "ECO insert: %s still %.1f ps short of its target at %s" $endpoint $short $corner]
  }
}
report_hold "after the hold cells"

# Scan pins: shift-mode endpoints that no path reaches in this session's
# functional mode, where scan_en is held constant: on route-9, scan enable
# pins (SE) short by up to 6.8 ps at FF and TT after the swaps. Their only
# timed paths are the shift mode's, whose setup has the scan clock's 10 ns
# period (scan_en's budget is 2 ns), so a delay cell there costs no setup
# that matters and changes no functional path. The short SE pins of one net
# get one chain of cells together, which drives them as a net of their own;
# a scan input pin (SI) that came here would get a chain of its own. Since this
# session cannot time these paths, a chain's length comes from the shift-mode
# deficit with 3 ps to spare, and each BUFx2 RVT cell is taken to add 10 ps
# at FF, 14 ps at TT and 20 ps at SS: the library's delays at its lightest
# load and fastest slew are 12.8, 17.1 and 24.4 ps (rise), 0.95 of them with
# the early derate. Sign-off times the routed result.
set scan_cell BUFx2_ASAP7_75t_R
set scan_cell_delay [dict create fast 10.0 typ 14.0 slow 20.0]
set scan_groups [dict create]
dict for {endpoint corners} $shift_only {
  set pin [get_pins $endpoint]
  set name [get_property $pin lib_pin_name]
  set need 0.0
  dict for {corner slack} $corners {
    set need [expr { max($need, ($hold_margin + 3.0 - $slack) / [dict get $scan_cell_delay $corner]) }]
  }
  set cells [expr { int(ceil($need)) }]
  if { $name == "SI" } {
    dict set scan_groups "SI $endpoint" [list [list $endpoint] $cells]
  } elseif { $name == "SE" } {
    set key "SE [get_full_name [get_nets -of_objects $pin]]"
    set old [expr { [dict exists $scan_groups $key] ? [dict get $scan_groups $key] : [list {} 0] }]
    lassign $old pins most
    lappend pins $endpoint
    dict set scan_groups $key [list $pins [expr { max($most, $cells) }]]
  } else {
    utl::error FLW 914 "ECO insert: $endpoint misses hold in shift mode and has no functional path, but is no scan pin"
  }
}
set scan_count 0
dict for {key group} $scan_groups {
  lassign $group pin_names cells
  if { $cells > 6 } {
    utl::error FLW 915 "ECO insert: $key would need $cells delay cells"
  }
  set xs {}
  set ys {}
  set pins {}
  foreach pin_name $pin_names {
    set pin [get_pins $pin_name]
    lappend pins $pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { ([tcl::mathop::+ {*}$xs] / [llength $xs]) / 1000.0 }]
  set y [expr { ([tcl::mathop::+ {*}$ys] / [llength $ys]) / 1000.0 }]
  dict set ::touched [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] 1
  set loads $pins
  for { set n 0 } { $n < $cells } { incr n } {
    insert_buffer -buffer_cell $scan_cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_scan -net_name eco_scan_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]]
    set buffer_name [get_full_name $buffer]
    estimate_load [get_nets -of_objects [get_pins $buffer_name/Y]]
    lappend ::new_cells [sta::sta_to_db_inst $buffer]
    dict set ::touched [sta::sta_to_db_net [get_nets -of_objects [get_pins $buffer_name/Y]]] 1
    dict set ::touched [sta::sta_to_db_net [get_nets -of_objects [get_pins $buffer_name/A]]] 1
    set loads [list [get_pins $buffer_name/A]]
    incr scan_count
  }
  puts $::insert_log [format "%s: %d %s cells at %.2f,%.2f for %d pins" $key $cells $scan_cell $x $y [llength $pin_names]]
}
puts "ECO insert: $scan_count delay cells at [dict size $scan_groups] groups of scan pins"
close $::insert_log

# This step's own view of the endpoints within 30 ps of failing, and of the
# worst paths, with its estimates for the new nets and cells, which the
# touch-up (top_eco_touch.tcl) compares with the routed and extracted
# result; reports only, after every decision
set view_file $::env(REPORTS_DIR)/5_4_eco_insert_view.rpt
set view [open $view_file w]
puts $view "# endpoint check corner slack (ps), as the insertion step estimates them"
foreach corner $::env(CORNERS) {
  foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 30.0] {
      puts $view [format "%s %s %s %.2f" [get_full_name [get_property $path endpoint]] $kind $corner \
                    [get_property $path slack]]
    }
  }
}
close $view
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_insert_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap input_pins} \
  -format full_clock_expanded >> $::env(REPORTS_DIR)/5_4_eco_insert_paths.rpt

# Legalize the new cells among the others, which stay where they are
set locked {}
set new_names [dict create]
foreach inst $::new_cells {
  dict set new_names $inst 1
}
# One free site each side of a new cell, so that it does not abut a routed
# cell whose pins the detailed router then has to reach again
foreach inst $::new_cells {
  dpl::set_padding_inst $inst 1 1
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new_names $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $::new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO insert: %s placed at %.3f %.3f" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
check_placement -verbose
global_connect

# Route the changed nets: global routing has followed the changes, and the
# detailed router routes every net without wires. Started on a routed
# database, the router checks the whole die once more. On route-7 it read
# 767 markers there between the clock tree's nets and the rails (765 metal
# spacings, 2 cut spacings, every one on a net with one of the tree's
# non-default rules, CTS_NDR_*), which the route stage had left at zero
# markers and sign-off's DRC passed (final-7): the router judged the routed
# wires beside the cells' pins against the rules' double spacing, and its
# repair passes over them did not converge (771 after the second pass,
# DRT-1231 in the third; runs/ofe_top_eco.rst). So the non-default rules
# are taken off the nets before the detailed route. Their wires keep the
# geometry that the route stage gave them, the nets rerouted here get the
# technology's own rules, which sign-off's DRC checks, and the router's
# markers are left to what the insertion touched.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO insert: non-default rules taken off $ndr_nets routed nets"
set destroyed 0
dict for {net _} $::touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO insert: [llength $::new_cells] new cells, $destroyed nets unrouted for the detailed router"
# The detailed router, started on a routed database, can stop with DRT-1231
# (a pin without an access point), also on a net that the step did not
# touch: on route-8 at the scan enable pin of g_ring[0].u_ring/pack_low[111]
# in its first pass. Such a stop is caught, the wires of every net on the
# named pin's cell are destroyed, so that the router reaches the cell's pins
# afresh, and the route runs again, at most four times. Any other error,
# or the same pin twice, stops the stage.
set failed_pins [dict create]
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set status [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
      -droute_end_iter 8 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if { $status == 0 } {
    break
  }
  if { $message != "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] } {
    error "ECO insert: detailed route stopped: $message"
  }
  if { $attempt >= 4 || [dict exists $failed_pins $pin_name] } {
    error "ECO insert: detailed route stopped with DRT-1231 at $pin_name on attempt $attempt"
  }
  dict set failed_pins $pin_name 1
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" } {
    error "ECO insert: DRT-1231 names $pin_name, whose cell is not in the database"
  }
  set cleared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend cleared [$net getName]
  }
  puts "ECO insert: detailed route attempt $attempt stopped with DRT-1231 at $pin_name; wires destroyed on [join $cleared {, }], routing again"
}
if { ![design_is_routed] } {
  utl::error FLW 913 "ECO insert: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco_insert.odb
file rename -force $::env(RESULTS_DIR)/5_4_eco_insert.odb $::env(RESULTS_DIR)/5_route.odb
