# Top clock gate split

# A clock gate whose registers are spread over a large area gets a deep
# tree of its own below it, which ends later than its neighbours. Each such
# gate is copied once per square of CLOCK_GATE_SPAN microns that its
# registers occupy, with the copies on the same clock, enable and test
# enable, so that every copy drives a small local tree.
#
# A gate whose registers mostly feed one another, as in the FFT's flip-flop
# delay lines where each word's D comes from the word before it, stays
# whole, since copies would put consecutive stages on different subtrees.
# The flow does not source this file (see top_cts_macros.tcl).

set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_span [expr { $::env(CLOCK_GATE_SPAN) * $split_dbu }]

# Collect the gates first, since copies are added as the loop runs
set split_gates {}
foreach inst [$split_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend split_gates $inst
  }
}

# The instance that drives a net, through buffers and inverters
proc split_source { net } {
  for { set level 0 } { $level < 4 && $net != "NULL" } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { ![string match BUF* $master_name] && ![string match INV* $master_name] } {
      return [$inst getName]
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# How many of a gate's registers take their D from another of them
proc split_internal { loads } {
  set members [dict create]
  foreach iterm $loads {
    dict set members [[$iterm getInst] getName] 1
  }
  set internal 0
  foreach iterm $loads {
    set data [[$iterm getInst] findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      continue
    }
    set source [split_source [$data getNet]]
    if { $source != "" && [dict exists $members $source] } {
      incr internal
    }
  }
  return $internal
}

set split_count 0
set split_kept 0
foreach gate $split_gates {
  set output [[$gate getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] < 2 } {
    continue
  }

  # Group the loads by square, from the lower left corner of their box
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr { min($x_min, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set x_max [expr { max($x_max, $x) }]
    set y_max [expr { max($y_max, $y) }]
  }
  if { $x_max - $x_min <= $split_span && $y_max - $y_min <= $split_span } {
    continue
  }
  set internal [split_internal $loads]
  if { 4 * $internal >= [llength $loads] } {
    incr split_kept
    puts [format "Clock gate %s kept whole: %d of %d registers take D from another" \
      [$gate getName] $internal [llength $loads]]
    continue
  }
  set columns [expr { int(ceil(($x_max - $x_min + 1) / double($split_span))) }]
  set rows [expr { int(ceil(($y_max - $y_min + 1) / double($split_span))) }]
  set square_width [expr { ($x_max - $x_min + 1) / double($columns) }]
  set square_height [expr { ($y_max - $y_min + 1) / double($rows) }]
  set squares [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set key [expr { int(($x - $x_min) / $square_width) }],[expr { int(($y - $y_min) / $square_height) }]
    dict lappend squares $key $iterm
  }

  # Keep the largest group on the gate and give each other group a copy
  set keys [lsort -command {apply {{a b} {
    expr { [llength [dict get $::split_squares $b]] - [llength [dict get $::split_squares $a]] }
  }}} [dict keys [set ::split_squares $squares]]]
  foreach key [lrange $keys 1 end] {
    set group [dict get $squares $key]
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set name [$gate getName]_split_[incr split_count]
    set copy [odb::dbInst_create $split_block [$gate getMaster] $name]
    $copy setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $split_block ${name}_clk]
    $net setSigType CLOCK
    foreach gate_term [$gate getITerms] {
      if { [[$gate_term getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set copy_term [$copy findITerm [[$gate_term getMTerm] getName]]
      if { [$gate_term isOutputSignal] } {
        $copy_term connect $net
      } elseif { [$gate_term getNet] != "NULL" } {
        $copy_term connect [$gate_term getNet]
      }
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts [format "Clock gate %s: %d registers over %.0f x %.0f um, %d copies" [$gate getName] \
    [llength $loads] [expr { ($x_max - $x_min) / double($split_dbu) }] \
    [expr { ($y_max - $y_min) / double($split_dbu) }] [expr { [dict size $squares] - 1 }]]
}
puts "Clock gate split: $split_count copies, $split_kept spread gates kept whole"
global_connect
detailed_placement
