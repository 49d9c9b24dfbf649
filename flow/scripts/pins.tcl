# Pin placement from pin-order files

if { [env_var_exists_and_non_empty PLAN_TCL] } {
  source $::env(PLAN_TCL)
}

set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::dbu [$::block getDbUnitsPerMicron]
set ::die [$::block getDieArea]
set ::die_x0 [expr { [$::die xMin] / double($::dbu) }]
set ::die_x1 [expr { [$::die xMax] / double($::dbu) }]
set ::die_y0 [expr { [$::die yMin] / double($::dbu) }]
set ::die_y1 [expr { [$::die yMax] / double($::dbu) }]

# Pins of the north and south edges sit on M5 tracks
set ::pin_layer M5
set ::track_offset 0.012
set ::track_pitch 0.048
set ::pin_width 0.024
set ::pin_length 0.192

proc snap_to_track { x } {
  global track_offset track_pitch
  return [format %.3f [expr { $track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch }]]
}

# Ports matching a pattern, in name and bus-index order
proc ordered_ports { pattern } {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set matches {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $glob $name] } {
      set index 0
      if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
        set name_key $base
      } else {
        set name_key $name
      }
      lappend matches [list $name_key $index $name]
    }
  }
  set names {}
  foreach item [lsort -index 1 -integer [lsort -index 0 $matches]] {
    lappend names [lindex $item 2]
  }
  return $names
}

# Partition instance whose lane_valid is driven by a lane's own port
proc partition_of_lane { lane } {
  set bterm [[ord::get_db_block] findBTerm "lane${lane}_valid"]
  if { $bterm == "NULL" } {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Offset of the block pin that a port feeds, from the block's own origin
proc block_pin_offset { bterm } {
  global dbu
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set box [$mpin getBBox]
      return [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    }
  }
  return ""
}

# Read one pin-order file into spans of names
proc read_pin_order { path } {
  set spans {}
  set span {}
  set names {}
  set input [open $path r]
  while { [gets $input line] >= 0 } {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [string index $line 0] == "@" } {
      if { $span != "" } {
        lappend spans [list $span $names]
      }
      set span [string range $line 1 end]
      set names {}
      continue
    }
    set found [ordered_ports $line]
    if { $found == {} } {
      utl::warn FLW 901 "Pin order [file tail $path]: no port matches $line"
    }
    lappend names {*}$found
  }
  close $input
  if { $span != "" } {
    lappend spans [list $span $names]
  }
  return $spans
}

# Span of an edge in microns, and whether pins follow a partition's own pins
proc span_range { span } {
  global die_x0 die_x1
  set kind [lindex $span 0]
  set width [expr { $die_x1 - $die_x0 }]
  switch $kind {
    span {
      return [list [expr { $die_x0 + [lindex $span 1] * $width }] \
        [expr { $die_x0 + [lindex $span 2] * $width }] ""]
    }
    partition {
      set slot [lindex $span 1]
      set x0 [expr { [lindex $::plan(south_x) 0] + $slot * $::plan(pitch) }]
      set master [[partition_of_lane $slot] getMaster]
      set x1 [expr { $x0 + [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
      return [list $x0 $x1 $x0]
    }
    channel {
      set slot [lindex $span 1]
      set x1 [expr { [lindex $::plan(south_x) 0] + $slot * $::plan(pitch) }]
      set master [[partition_of_lane $slot] getMaster]
      set x0 [expr { $x1 - $::plan(pitch) + [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
      return [list $x0 $x1 ""]
    }
    bay {
      return [list [expr { [lindex $::plan(bay) 0] + 2.0 }] [expr { $die_x1 - 4.0 }] ""]
    }
    default {
      utl::error FLW 902 "Pin order: unknown span @$span"
    }
  }
}

# Place each span's pins evenly, or above the block pins they feed
proc place_edge { path y } {
  global pin_layer pin_width pin_length
  set used [dict create]
  set count 0
  foreach entry [read_pin_order $path] {
    lassign $entry span names
    lassign [span_range $span] x0 x1 block_x
    set total [llength $names]
    set step [expr { ($x1 - $x0) / max($total, 1) }]
    set index 0
    foreach name $names {
      set x ""
      if { $block_x != "" } {
        set offset [block_pin_offset [[ord::get_db_block] findBTerm $name]]
        if { $offset != "" } {
          set x [expr { $block_x + $offset }]
        }
      }
      if { $x == "" } {
        set x [expr { $x0 + ($index + 0.5) * $step }]
      }
      set x [snap_to_track $x]
      while { [dict exists $used $x] } {
        set x [snap_to_track [expr { $x + 0.048 }]]
      }
      dict set used $x 1
      place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      incr index
      incr count
    }
  }
  puts "Placed $count pins from [file tail $path]"
}

place_edge $::env(PIN_ORDER_SOUTH) $::die_y0
place_edge $::env(PIN_ORDER_NORTH) $::die_y1

# Every port must have found its place
set unplaced {}
foreach bterm [$::block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 903 "Pins missing from the pin-order files: [lrange $unplaced 0 9]"
}
