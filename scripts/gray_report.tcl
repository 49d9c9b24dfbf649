# Gray pointer crossings at one corner

set timing_reports {}
source [file join [file dirname [info script]] flat_timing.tcl]

set skew_limit [setting GRAY_MAX_SKEW_PS 300]
set delay_limit [setting GRAY_MAX_DELAY_PS 800]
set expected_buses [setting GRAY_BUSES]
puts "gray: $corner corner, $parasitics parasitics, delay from the launching clock pin to the D pin of the first synchronizer stage"
puts "gray: limits skew $skew_limit ps, delay $delay_limit ps"

# Find the first synchronizer stage of every pointer
# The write pointer crosses into u_write_sync and the read pointer into
# u_read_sync, one bit a flop. Names in a netlist may carry escapes.
set first_stages [get_cells -quiet -hierarchical {*u_elastic_buffer*u_write_sync*stage1* *u_elastic_buffer*u_read_sync*stage1*}]
set buses {}
foreach cell $first_stages {
  set name [string map {\\ ""} [get_full_name $cell]]
  if { ![regexp {^(.*u_elastic_buffer/u_(?:write|read)_sync)/stage1\[(\d+)\]} $name -> bus bit] } {
    error "cannot read the bus and bit of $name"
  }
  dict set buses $bus $bit $cell
}
puts "gray: [dict size $buses] buses found"

# Check that every elastic buffer has both pointers
set gray_failed 0
set buffers {}
dict for {bus bits} $buses {
  regexp {^(.*)/u_(write|read)_sync$} $bus -> buffer direction
  dict lappend buffers $buffer $direction
}
dict for {buffer directions} $buffers {
  if { [llength $directions] != 2 } {
    puts "gray: FAIL $buffer has only the $directions pointer"
    set gray_failed 1
  }
}
if { [dict size $buses] == 0 } {
  puts "gray: FAIL no Gray bus found"
  set gray_failed 1
}
if { $expected_buses != "" && [dict size $buses] != $expected_buses } {
  puts "gray: FAIL [dict size $buses] buses, not $expected_buses"
  set gray_failed 1
}

# Time each bit from the flop of the other clock that launches it
# The arrival at the launching clock pin is taken off, so the figure is
# clock-to-output, wire and logic. With ideal clocks that arrival is the
# clock edge, because the vertex holds the unbuffered net's delay. The skew
# runs from the earliest early arrival to the latest late one.
puts [format "%-48s %4s %9s %9s  %s" bus bit early_ps late_ps launch]
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set earliest ""
  set latest ""
  set clocks ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set cell [dict get $bits $bit]
    set data_pin ""
    set capture_clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_name $pin] == "D" } {
        set data_pin $pin
      } elseif { [get_property $pin is_register_clock] } {
        set capture_clocks [names [get_property $pin clocks]]
      }
    }
    if { $data_pin == "" || [llength $capture_clocks] != 1 } {
      error "[get_full_name $cell] has no D pin or not exactly one clock ($capture_clocks)"
    }

    # Find the launching flop among the fan-in's clock pins
    set launches {}
    foreach pin [get_fanin -to $data_pin -flat -startpoints_only] {
      if { ![get_property $pin is_register_clock] } {
        continue
      }
      set launch_clocks [names [get_property $pin clocks]]
      if { [llength $launch_clocks] == 1 && $launch_clocks != $capture_clocks } {
        lappend launches $pin
      }
    }
    if { [llength $launches] != 1 } {
      puts "gray: FAIL $bus bit $bit has [llength $launches] launching flops of another clock"
      set gray_failed 1
      continue
    }
    set launch [lindex $launches 0]

    set delays {}
    foreach side {max min} {
      set path_end [find_timing_paths -from $launch -to $data_pin -path_delay $side -unconstrained]
      if { [llength $path_end] != 1 } {
        error "no $side path from [get_full_name $launch] to [get_full_name $data_pin]"
      }
      set path [$path_end path]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge] } {
        error "cannot read the launching clock of [get_full_name $data_pin] from '[$path tag]'"
      }
      if { $clock_tree_built } {
        set launch_arrivals [clock_arrivals $launch $side]
        if { ![dict exists $launch_arrivals [list $clock $edge]] } {
          error "no arrival of $clock $edge at [get_full_name $launch]"
        }
        set launch_time [dict get $launch_arrivals [list $clock $edge]]
      } else {
        set launch_time [[sta::find_clock $clock] time [expr { $edge == "^" ? "rise" : "fall" }]]
      }
      lappend delays [ps [expr { [$path arrival] - $launch_time }]]
    }
    lassign $delays late early
    if { $earliest == "" || $early < $earliest } {
      set earliest $early
    }
    if { $latest == "" || $late > $latest } {
      set latest $late
    }
    set clocks "$clock to $capture_clocks"
    set launch_name [string map {\\ ""} [get_full_name [$launch instance]]]
    puts [format "%-48s %4d %9.1f %9.1f  %s" $bus $bit $early $late $launch_name]
  }
  if { $latest == "" } {
    continue
  }

  # Judge the bus
  set skew [expr { $latest - $earliest }]
  set status PASS
  if { $skew > $skew_limit || $latest > $delay_limit } {
    set status FAIL
    set gray_failed 1
  }
  puts [format "gray: %s (%s) %d bits, skew %.1f ps, max delay %.1f ps %s" $bus $clocks [dict size $bits] \
    $skew $latest $status]
}

puts "gray: $corner [expr { $gray_failed ? "FAIL" : "PASS" }]"
if { $gray_failed } {
  exit 1
}
