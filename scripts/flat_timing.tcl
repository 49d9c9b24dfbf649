# Flat timing and clock trees at one corner

if { ![info exists timing_reports] } {
  set timing_reports {clocks slack}
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Pick the corner of this session
set corner [setting TIMING_CORNER slow]
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  error "TIMING_CORNER must be slow or fast, not '$corner'"
}
set corner_tag [dict get $corner_tags $corner]
puts "timing: corner $corner ($corner_tag)"

# Read the LVT, RVT and SLVT cells of the corner
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
suppress_msg 1212
set lib_families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {L R SL} {
  dict for {family suffix} $lib_families {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$suffix
  }
}
foreach lib [setting TIMING_EXTRA_LIBS] {
  read_liberty $lib
}

# Read the design
# A database goes to openroad, netlists to sta. The flat top is linked from
# the top's netlist and the partition's, so the partition's copies are
# hierarchical instances that take their own SPEF below.
set odb [setting TIMING_ODB]
set netlists [setting TIMING_NETLISTS]
set openroad [expr { [info commands read_db] != "" }]
if { $odb != "" } {
  if { !$openroad } {
    error "TIMING_ODB needs openroad"
  }
  puts "timing: database $odb"
  read_db $odb
} elseif { $netlists != "" } {
  if { $openroad } {
    error "TIMING_NETLISTS needs sta, which keeps the partitions as hierarchical instances"
  }
  foreach netlist $netlists {
    puts "timing: netlist $netlist"
    read_verilog $netlist
  }
  link_design [setting TIMING_TOP]
} else {
  error "set TIMING_ODB or TIMING_NETLISTS"
}

# Read or estimate the parasitics, with each partition copy's SPEF under
# its instance
set spef [setting TIMING_SPEF]
set block [setting TIMING_BLOCK ofe_antenna]
set block_spef [setting TIMING_BLOCK_SPEF]
set boundary_spef [setting TIMING_BOUNDARY_SPEF]
set block_copies [get_cells -quiet -hierarchical -filter "ref_name == $block" *]
if { $spef == "" && $odb == "" } {
  error "a netlist needs TIMING_SPEF"
}
if { $block_spef != "" && [llength $block_copies] == 0 } {
  error "TIMING_BLOCK_SPEF is set, but no instance of $block is found"
}
set parasitics [expr { $spef != "" ? "extracted" : "estimate" }]
proc read_parasitics { with_blocks } {
  if { $::spef != "" } {
    puts "timing: parasitics $::spef"
    read_spef $::spef
    if { $::boundary_spef != "" } {
      puts "timing: parasitics of the nets across partition pins from $::boundary_spef"
      read_spef $::boundary_spef
    }
  } else {
    puts "timing: parasitics estimate (placement)"
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  if { $with_blocks && $::block_spef != "" } {
    foreach copy $::block_copies {
      puts "timing: parasitics of [get_full_name $copy] from $::block_spef"
      read_spef -path [get_full_name $copy] $::block_spef
    }
  }
}
read_parasitics 1

# Decide whether the clocks propagate
# Before clock tree synthesis the port drives the flops directly, so its
# latency means nothing and the clocks stay ideal. The SDC's port budgets
# read clock_tree_built to pick their reference register.
set tree_cells [get_cells -quiet -hierarchical *clkbuf_*]
set clock_tree_built [expr { [llength $tree_cells] > 0 }]
puts "timing: clock tree [expr { $clock_tree_built ? "found ([llength $tree_cells] buffers)" : "not built, clocks ideal" }]"

# Read the constraints
# Read the top's parasitics again afterwards, because a port load set after
# them is timed without its capacitance until they are read anew. Leave the
# partitions' alone, since a second read under -path adds to the first.
set sdc [setting TIMING_SDC]
if { $sdc == "" } {
  error "set TIMING_SDC"
}
puts "timing: constraints $sdc"
read_sdc $sdc
foreach extra_sdc [setting TIMING_EXTRA_SDC] {
  puts "timing: constraints $extra_sdc"
  read_sdc $extra_sdc
}
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}
read_parasitics 0
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Collect the clock network's arrivals at a pin as {clock edge} -> seconds,
# the latest with max and the earliest with min, over both transitions
proc clock_arrivals { pin side } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] } {
        continue
      }
      set key [list $clock $edge]
      set time [$path arrival]
      if { [dict exists $found $key] } {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

proc names { objects } {
  set found {}
  foreach object $objects {
    lappend found [get_name $object]
  }
  return $found
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

set timing_failed 0

# Measure the clock trees
# Every figure is a late arrival, so the derate applies and the skew is the
# larger of the early and late ones. Clock gates are no sinks of the tree.
if { "clocks" in $timing_reports } {
  if { !$clock_tree_built } {
    error "no clock tree is built, so there is nothing to measure"
  }
  set clock_limits [setting CLOCK_LIMITS {core_clk {100 600} lane*_clk {80 600}}]
  puts "clocks: insertion delay from the clock port to each register and macro clock pin, late arrivals"
  set insertion {}
  foreach pin [all_registers -clock_pins] {
    dict for {key time} [clock_arrivals $pin max] {
      lassign $key clock edge
      if { $edge != "^" } {
        continue
      }
      set delay [ps [expr { $time - [[sta::find_clock $clock] time rise] }]]
      dict lappend insertion $clock [list $delay [get_full_name $pin]]
    }
  }
  puts [format "%-12s %7s %9s %9s %8s %12s %7s  %s" clock sinks min_ps max_ps skew_ps limits_ps status latest]
  set used_limits {}
  foreach clock [lsort [names [all_clocks]]] {
    set limit ""
    foreach {pattern limits} $clock_limits {
      if { [string match $pattern $clock] } {
        set limit $limits
        dict set used_limits $pattern 1
        break
      }
    }
    if { $limit == "" } {
      puts "clocks: FAIL no limit for $clock"
      set timing_failed 1
      continue
    }
    if { ![dict exists $insertion $clock] } {
      puts "clocks: FAIL $clock reaches no register"
      set timing_failed 1
      continue
    }
    set sinks [lsort -real -index 0 [dict get $insertion $clock]]
    set earliest [lindex $sinks 0 0]
    lassign [lindex $sinks end] latest latest_pin
    set skew [expr { $latest - $earliest }]
    lassign $limit skew_limit insertion_limit
    set status PASS
    if { $skew > $skew_limit || $latest > $insertion_limit } {
      set status FAIL
      set timing_failed 1
    }
    puts [format "%-12s %7d %9.1f %9.1f %8.1f %12s %7s  %s" $clock [llength $sinks] $earliest $latest $skew \
      "$skew_limit/$insertion_limit" $status $latest_pin]
  }
  foreach pattern [dict keys $clock_limits] {
    if { ![dict exists $used_limits $pattern] } {
      puts "clocks: FAIL the limit for $pattern matches no clock"
      set timing_failed 1
    }
  }
}

# Report slack by path group
# Every group counts, so that a crossing bound or a reset path that fails
# shows beside the clocks.
if { "slack" in $timing_reports } {
  puts "slack: $corner corner, $parasitics parasitics, SDC uncertainty and derates"
  puts [format "%-14s %10s %10s %8s %10s %7s" group setup_wns setup_tns failing hold_wns status]
  foreach group [lsort [sta::path_group_names]] {
    set figures {}
    set failing_ends {}
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] {
        set slack [ps [$path_end slack]]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set slack [ps [$path_end slack]]
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
          if { $failing <= 40 } {
            lappend failing_ends [format "  %-5s %8.1f  %s  from %s" \
              [expr { $side == "max" ? "setup" : "hold" }] $slack \
              [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
          }
        }
      }
      lappend figures $worst $total $failing
    }
    lassign $figures setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    if { $setup_wns == "" && $hold_wns == "" } {
      continue
    }
    set status PASS
    if { $setup_failing > 0 || $hold_failing > 0 } {
      set status FAIL
      set timing_failed 1
    }
    puts [format "%-14s %10s %10.1f %8d %10s %7s" $group \
      [expr { $setup_wns == "" ? "-" : [format %.1f $setup_wns] }] $setup_tns [expr { $setup_failing + $hold_failing }] \
      [expr { $hold_wns == "" ? "-" : [format %.1f $hold_wns] }] $status]

    # list the failing endpoints, at most 40 a side
    foreach line $failing_ends {
      puts $line
    }
  }
}

if { [llength $timing_reports] > 0 } {
  puts "timing: $corner [expr { $timing_failed ? "FAIL" : "PASS" }]"
  if { $timing_failed } {
    exit 1
  }
}
