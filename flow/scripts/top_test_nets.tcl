# Top test inputs and scan outputs

# The functional constraints hold scan_mode, scan_en and scan_in at 0, so
# the flow's port buffering and repair pass their nets by, and sign-off
# then finds them unbuffered at the ports, with up to 2.6 ns of slew on the
# scan enable and the clock multiplexers' select (final-1). Take the case
# off while they are buffered and repaired.
set test_block [ord::get_db_block]
set test_dbu [$test_block getDbUnitsPerMicron]
set test_ports [get_ports {scan_mode scan_en scan_in*}]
unset_case_analysis $test_ports

# Buffer each test input that meets logic directly
set port_buffers 0
foreach port $test_ports {
  set bterm [$test_block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $::env(TEST_PORT_BUFFER) \
      -location [list [expr { $x / double($test_dbu) }] [expr { $y / double($test_dbu) }]] \
      -buffer_name test_port_[incr port_buffers]
  }
}
puts "Test nets: $port_buffers inputs buffered"

# Repair slew, capacitance and fanout with the test inputs free
repair_design -verbose
set_case_analysis 0 $test_ports

# Delay each scan output that a partition drives through its port buffer
# alone. The tester's output hold of 0 ps missed there by up to 111 ps at
# SS and 107 ps at FF in shift mode (final-1), which the functional
# constraints do not time.
proc test_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  if { [string match BUF* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        return [test_driver [$iterm getNet]]
      }
    }
  }
  return $inst
}
set scan_out_buffers 0
foreach port [get_ports scan_out*] {
  set bterm [$test_block findBTerm [get_full_name $port]]
  set driver [test_driver [$bterm getNet]]
  if { $driver == "" || ![[$driver getMaster] isBlock] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  for { set stage 0 } { $stage < $::env(SCAN_OUT_DELAY_STAGES) } { incr stage } {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(SCAN_OUT_DELAY_BUFFER) \
      -location [list [expr { $x / double($test_dbu) }] [expr { $y / double($test_dbu) }]] \
      -buffer_name scan_out_delay_[incr scan_out_buffers]
  }
}
puts "Test nets: $scan_out_buffers buffers ahead of the scan outputs"
