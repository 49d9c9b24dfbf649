# Top macro and partition placement

source $::env(PLAN_TCL)

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set core_x0 [expr { [$core xMin] / double($::dbu) }]
set core_y0 [expr { [$core yMin] / double($::dbu) }]
set core_x1 [expr { [$core xMax] / double($::dbu) }]
set core_y1 [expr { [$core yMax] / double($::dbu) }]

# place_macro snaps to the nearest track, so macros set against an edge of
# the core keep this much room to stay inside it
set edge_room 0.5

proc instances_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($::dbu) }] [expr { [$master getHeight] / double($::dbu) }]]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Breadth-first reach from a set of nets, in cells: the depth of every
# instance on the way and of the first macros of some masters
proc reach { start_nets masters max_depth } {
  set depths [dict create]
  set frontier $start_nets
  for { set depth 1 } { $depth <= $max_depth && $frontier != {} } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $depths $inst] } {
          continue
        }
        dict set depths $inst $depth
        set master [$inst getMaster]
        if { [lsearch -exact $masters [$master getName]] >= 0 || [$master getType] == "BLOCK" } {
          continue
        }
        lappend next {*}[output_nets $inst]
      }
    }
    set frontier $next
  }
  return $depths
}

proc macro_depths { start_nets masters max_depth } {
  set found [dict create]
  dict for {inst depth} [reach $start_nets $masters $max_depth] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 } {
      dict set found $inst $depth
    }
  }
  return $found
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Partitions west to east in lane order, found from the lane ports
set partitions {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set partition ""
  foreach iterm [[[$::block findBTerm "lane${lane}_valid"] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      set partition [$iterm getInst]
    }
  }
  if { $partition == "" } {
    utl::error FLW 930 "Macro placement: no partition takes lane $lane"
  }
  lappend partitions $partition
  place $partition [expr { $::plan(south_x) + $lane * $::plan(pitch) }] $::plan(south_y) R0
  puts "Partition [$partition getName] for lane $lane"
}

# Ring macros belong to the partition whose ring outputs reach them first
set ring_master fakeram7_256x256
set owner [dict create]
foreach partition $partitions {
  dict for {inst depth} [macro_depths [output_nets $partition] $ring_master 12] {
    if { ![dict exists $owner $inst] || [lindex [dict get $owner $inst] 1] > $depth } {
      dict set owner $inst [list $partition $depth]
    }
  }
}

# Each ring is a 2 x 2 block over its partition, pins facing the centre channel
lassign [size_of [lindex [instances_of $ring_master] 0]] ram_w ram_h
for { set lane 0 } { $lane < 8 } { incr lane } {
  set partition [lindex $partitions $lane]
  set rams {}
  dict for {inst entry} $owner {
    if { [lindex $entry 0] == $partition } {
      lappend rams $inst
    }
  }
  set rams [lsort -command compare_names $rams]
  if { [llength $rams] != 4 } {
    utl::error FLW 931 "Macro placement: [llength $rams] ring macros found for lane $lane"
  }
  lassign [size_of $partition] part_w part_h
  set centre [expr { $::plan(south_x) + $lane * $::plan(pitch) + $part_w / 2.0 }]
  set west [expr { $centre - $::plan(ring_channel) / 2.0 - $ram_w }]
  set east [expr { $centre + $::plan(ring_channel) / 2.0 }]
  set upper [expr { $::plan(ring_y) + $ram_h + $::plan(ring_row_gap) }]
  place [lindex $rams 0] $west $::plan(ring_y) MY
  place [lindex $rams 1] $east $::plan(ring_y) R0
  place [lindex $rams 2] $west $upper MY
  place [lindex $rams 3] $east $upper R0
  puts "Ring for lane $lane: [llength $rams] macros at x [format %.2f $west]"
}

# FFT macros along the north edge, from the centre east in data-flow order
set fft_masters {fakeram_256x64 fakeram7_128x64}
set ring_outputs {}
foreach inst [instances_of $ring_master] {
  lappend ring_outputs {*}[output_nets $inst]
}
set fft_reach [reach $ring_outputs $fft_masters 400]
set fft_order {}
foreach master $fft_masters {
  foreach inst [instances_of $master] {
    if { [dict exists $fft_reach $inst] } {
      set depth [dict get $fft_reach $inst]
    } else {
      # A table that the data path never reaches sits by its first reader
      # on that path
      set depth 1000
      dict for {reader steps} [reach [output_nets $inst] $fft_masters 12] {
        if { [dict exists $fft_reach $reader] } {
          set depth [expr { min($depth, [dict get $fft_reach $reader]) }]
        }
      }
    }
    lappend fft_order [list $inst $depth]
  }
}
set fft_order [lsort -integer -index 1 $fft_order]
set centre [expr { ($core_x0 + $core_x1) / 2.0 }]
set fft_step [expr { ($core_x1 - 4.0 - $centre) / [llength $fft_order] }]
set index 0
foreach entry $fft_order {
  lassign $entry inst depth
  lassign [size_of $inst] width height
  set x [expr { $centre + $index * $fft_step + ($fft_step - $width) / 2.0 }]
  place $inst $x [expr { $core_y1 - $height - $edge_room }] R0
  puts "FFT macro [$inst getName] at depth $depth, x [format %.2f $x]"
  incr index
}

# Output FIFO in the south-east bay, against the east edge
set fifo_y [expr { $core_y0 + 4.0 }]
foreach inst [instances_of fakeregfile_64x64] {
  lassign [size_of $inst] width height
  place $inst [expr { $core_x1 - $width - $edge_room }] $fifo_y R0
  set fifo_y [expr { $fifo_y + $height + 4.0 }]
  puts "Output FIFO macro [$inst getName]"
}

# Phase table under the middle of the cfg_ pins
set cfg_x {}
foreach bterm [$::block getBTerms] {
  if { [string match cfg_* [$bterm getName]] } {
    set box [$bterm getBBox]
    lappend cfg_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  }
}
set cfg_x [lsort -real $cfg_x]
set cfg_centre [expr { ([lindex $cfg_x 0] + [lindex $cfg_x end]) / 2.0 }]
foreach inst [instances_of fakeregfile_32x46] {
  lassign [size_of $inst] width height
  place $inst [expr { $cfg_centre - $width / 2.0 }] [expr { $core_y1 - $height - $edge_room }] R0
  puts "Phase table [$inst getName] at x [format %.2f $cfg_centre]"
}

# Every macro must be placed by now
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && ![$inst isPlaced] } {
    utl::error FLW 932 "Macro placement: [$inst getName] is not placed"
  }
}
