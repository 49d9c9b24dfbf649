# Hold ECO on the routed database, in the shift mode
#
# ECO_STEP=extract extracts the routed wires and writes their SPEF.
# Extraction rewrites the wires and drops their patches, so no database is
# written in that session. ECO_STEP=insert reads the routed database afresh
# with that SPEF and puts a hold buffer before every scan input that is
# short of ECO_HOLD_MARGIN, among the routed cells, and routes the touched
# nets incrementally. ECO_STEP=check extracts the result and stops the
# stage unless every shift-mode endpoint keeps ECO_HOLD_MARGIN.
#
# The head of scan_in[0]'s chain is fed straight from the port buffer, and
# its hold in the shift mode depends on where the chain's head lies.
# Sign-off read this path 2.5 ps shorter than the flow at FF and 5.8 ps
# shorter at SS on route-2, so the buffer adds more than the margin.
# Swapping the port buffer for a hold buffer in place, the ECO of eco-2 and
# eco-3, left scan_in_buffered_0 open on eco-4, whose head lies 122 um from
# the port: the routed wire did not land on the swapped cell's output pin.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set margin $::env(ECO_HOLD_MARGIN)
set ::hold_cell HB1xp67_ASAP7_75t_R
set spef $::env(RESULTS_DIR)/5_4_eco.spef

set design [expr { $step == "check" ? "5_4_eco.odb" : "5_4_routed.odb" }]
load_design $design $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]

# Shift-mode endpoints whose hold slack is under the margin at either corner
proc short_endpoints { margin } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if { [lsearch -exact $ends $pin] < 0 } {
      lappend ends $pin
    }
  }
  return $ends
}

proc report_hold { label } {
  puts "ECO $label ($::env(ECO_SDC))"
  report_worst_slack -min -digits 1
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
  }
}

proc insert_hold_buffers { short margin } {
  set hold_cell $::hold_cell
  set block [ord::get_db_block]
  # Global routing follows every netlist change from here on
  remove_fillers
  global_route -start_incremental
  set new_cells {}
  set touched [dict create]
  set count 0
  foreach pin $short {
    set before [get_property $pin slack_min]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set_load 0.5 [get_nets -of_objects $pin]
    set after [get_property $pin slack_min]
    puts [format "ECO: %s %s before %s, %.1f -> %.1f ps (the new net without its wire)" \
            [get_full_name $buffer] $hold_cell [get_full_name $pin] $before $after]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    dict set touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]] 1
    dict set touched [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    incr count
  }

  # Legalize the new cells among the others, which stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s placed at %.3f %.3f" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
  check_placement -verbose
  global_connect

  # Route the touched nets again: global routing has followed the changes,
  # and the detailed router routes every net without wires
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  dict for {net _} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  # One pass routes the unrouted nets. Started on a routed database, the
  # router judges the whole die again: the route stage's database of eco-4,
  # which its last pass had left at 0 markers, read 240 markers in the
  # router's own check when read from the file (171 end-of-line keep-outs,
  # 38 metal spacings, 14 corner spacings, 12 end-of-line spacings, 5 min
  # widths of 9 nm slivers), and 495 after the first pass of this route,
  # 493 after the second and third. Further passes do not clear them, so
  # the route ends with its second pass (-droute_end_iter 1 runs passes 0
  # and 1), and sign-off's DRC and routing checks judge the result.
  puts "ECO: $count hold buffers, [dict size $touched] nets unrouted for the detailed router"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 1 -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 913 "ECO: nets are left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}

if { $step == "extract" || $step == "check" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set out [expr { $step == "check" ? "$::env(RESULTS_DIR)/5_4_eco_check.spef" : $spef }]
  write_spef $out
  read_spef $out
  report_hold [expr { $step == "check" ? "after the hold buffers" : "on the routed database" }]
  set short [short_endpoints $margin]
  puts "ECO: [llength $short] shift-mode endpoints under $margin ps"
  foreach pin $short {
    puts [format "ECO:   %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
  }
  if { $step == "check" && [llength $short] > 0 } {
    utl::error FLW 910 "ECO: [llength $short] shift-mode endpoints keep less than $margin ps of hold"
  }
  if { $step == "check" } {
    file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
  }
} elseif { $step != "insert" } {
  utl::error FLW 911 "ECO: unknown step $step"
} else {
  # Insert: the routed database with the extracted parasitics
  read_spef $spef
  set short [short_endpoints $margin]
  puts "ECO: [llength $short] shift-mode endpoints under $margin ps"
  if { [llength $short] == 0 } {
    puts "ECO: no hold buffer needed"
    file copy -force $::env(RESULTS_DIR)/5_4_routed.odb $::env(RESULTS_DIR)/5_4_eco.odb
  } else {
    insert_hold_buffers $short $margin
  }
}

