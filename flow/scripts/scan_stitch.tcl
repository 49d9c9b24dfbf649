# Scan chain stitching by location

# SCAN_CHAINS maps each clock port to its chains, e.g. "core_clk:0 lane_clk:1".
# A chain holds flops of one clock tree only, so no lockup latch is needed.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through gates, buffers and the functional mux leg
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set input CLK
    } elseif { [string match AO22* $master] } {
      set input A1
    } else {
      set input A
    }
    set iterm [$driver findITerm $input]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Remove drivers left without loads, such as the ties of unstitched outputs
proc remove_dangling { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if { $driver != "" } {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

proc center { inst } {
  set dbu $::dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Put a buffer at a port's pin between the net and the logic. For an input
# the buffer drives a new net that is returned; for an output it drives the
# port's net from the given one.
proc port_buffer { bterm net name output } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  if { [$bterm getIoType] == "INPUT" } {
    set output [odb::dbNet_create $block $output]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Group the scan flops by clock root
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if { ![dict exists $roots $key] } {
    dict set roots $key [clock_root $clock_net]
  }
  dict lappend domains [dict get $roots $key] $inst
}

set chain_map [dict create]
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] port chains
  dict set chain_map $port [split $chains ,]
}

set band 5.0
foreach port [dict keys $domains] {
  set flops [dict get $domains $port]
  if { ![dict exists $chain_map $port] } {
    utl::warn FLW 920 "Scan stitch: [llength $flops] flops on $port have no chain"
    continue
  }
  set chains [dict get $chain_map $port]

  # split the domain into stripes by x, one a chain
  set by_x {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend by_x [list $inst $x $y]
  }
  set by_x [lsort -real -index 1 $by_x]
  set per_chain [expr { int(ceil([llength $by_x] / double([llength $chains]))) }]

  for { set index 0 } { $index < [llength $chains] } { incr index } {
    set chain [lindex $chains $index]
    set stripe [lrange $by_x [expr { $index * $per_chain }] [expr { ($index + 1) * $per_chain - 1 }]]

    # snake through bands of rows
    set keyed {}
    foreach entry $stripe {
      lassign $entry inst x y
      set row [expr { int($y / $band) }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $inst $row $along]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }

    # never end on the first stage of a synchronizer
    set keep [expr { [llength $order] - 1 }]
    while { $keep >= 0 && [string match "*stage1*" [[lindex $order $keep] getName]] } {
      incr keep -1
    }
    if { $keep >= 0 } {
      set tail [lindex $order $keep]
      set order [lreplace $order $keep $keep]
      lappend order $tail
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 921 "Scan stitch: no scan_in or scan_out for chain $chain"
    }

    # buffer scan_in at its pin, as the placer did for the other inputs
    set previous [port_buffer $scan_in [$scan_in getNet] "scan_in_buffer_$chain" "scan_in_buffered_$chain"]

    # link the flops from scan_in to scan_out
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # drive scan_out from a buffer at its pin
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dangling $old
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $port_net
    port_buffer $scan_out $previous "scan_out_buffer_$chain" $port_net

    puts "Scan stitch: chain $chain on $port, [llength $order] flops"
  }
}

# Buffer tree for scan_en by location
# The functional SDC holds scan_en constant, so repair_design leaves it alone,
# yet it reaches every scan flop and clock gate.
proc buffer_by_location { net max_fanout level } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= $max_fanout } {
    return 0
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set groups [expr { int(ceil([llength $loads] / double($max_fanout))) }]
  set stripes [expr { int(ceil(sqrt($groups))) }]
  set per_stripe [expr { int(ceil([llength $loads] / double($stripes))) }]
  set loads [lsort -real -index 1 $loads]
  set count 0
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set column [lsort -real -index 2 [lrange $loads [expr { $stripe * $per_stripe }] [expr { ($stripe + 1) * $per_stripe - 1 }]]]
    for { set first 0 } { $first < [llength $column] } { incr first $max_fanout } {
      set group [lrange $column $first [expr { $first + $max_fanout - 1 }]]
      # name buffers and nets apart, since a netlist may not give both one name
      set buffer [odb::dbInst_create $block $master "[$net getName]_buffer${level}_$count"]
      set branch [odb::dbNet_create $block "[$net getName]_tree${level}_$count"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $branch
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set x [expr { round($sum_x / [llength $group] * $::dbu) }]
      set y [expr { round($sum_y / [llength $group] * $::dbu) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return [expr { $count + [buffer_by_location $net $max_fanout [expr { $level + 1 }]] }]
}

# start below the input buffer that the placer put at the port
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads [$iterm getInst]
  }
}
if { [llength $port_loads] == 1 && [string match BUF* [[[lindex $port_loads 0] getMaster] getName]] } {
  set scan_enable_net [[[lindex $port_loads 0] findITerm Y] getNet]
}
puts "Scan enable: [buffer_by_location $scan_enable_net 32 0] buffers"
