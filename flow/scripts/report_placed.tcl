# Placed-database report: timing, units, Vt, congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set timing_file $reports/placed_timing.rpt
set units_file $reports/placed_units.rpt

# Apply the budget's 5% OCV at the slow corner
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.95 -cell_delay -net_delay
estimate_parasitics -placement

puts "Writing $timing_file"
set report [open $timing_file w]
puts $report "# $::env(DESIGN_NAME) after placement, slow corner, 5% OCV, SDC uncertainty"
close $report
report_worst_slack -max -digits 1 >> $timing_file
report_tns -max -digits 1 >> $timing_file
report_worst_slack -min -digits 1 >> $timing_file

# Five worst paths of each clock, then the endpoints
foreach clock [all_clocks] {
  set group [get_name $clock]
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -format full -fields {fanout capacitance slew} -digits 1 >> $timing_file
}
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1 >> $timing_file

# Count cells and area by unit, macros and Vt
set units [dict create]
set unit_area [dict create]
set vts [dict create]
set total_cells 0
set total_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [$master getType] == "BLOCK" } {
    dict incr vts "macro [$master getName]"
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if { $unit == $name } {
    set unit "(own logic)"
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  dict incr units $unit
  dict set unit_area $unit [expr { [dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area }]
  incr total_cells
  set total_area [expr { $total_area + $area }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    dict incr vts $vt
  }
}

set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set cell_area $total_area

set report [open $units_file w]
puts $report [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-28s %8d %10.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-28s %8d %10.1f" total $total_cells $total_area]
puts $report ""
foreach vt [lsort [dict keys $vts]] {
  puts $report [format "%-28s %8d %5.1f%%" $vt [dict get $vts $vt] [expr { 100.0 * [dict get $vts $vt] / $total_cells }]]
}
puts $report ""
puts $report [format "core %.1f um2, macros %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
close $report
puts [exec cat $units_file]

# Estimate congestion with a global route that is not saved
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/placed_congestion.rpt
puts "Congestion markers in $reports/placed_congestion.rpt"
