# Top clock tree setup

# Estimate clock nets as M6, where the top's long clock wires are routed.
# The platform's 51 ohm/um clock wire is nearly three times M5's
# resistance, and M5 itself still read the trunk slow: on final-2 the same
# path from core_clk to a leaf's driver took 448.2 ps with M5 estimates at
# cts-3 and 363.9 ps extracted, trunk wires 0.55 to 0.6 of their estimated
# delay, so the balance, which reads these estimates, left the partitions'
# flops (fed through short chains) 85 ps after the top's (median 872 ps
# against 786 ps in the FFT). M6's resistance times capacitance is 0.63
# of M5's.
set_wire_rc -clock -layer M6
puts "Clock wires estimated as M6"

# Find the SRAMs' clock pins
set ::sram_clock_pins {}
set clock_terms [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![string match fake* $master_name] } {
    continue
  }
  if { ![dict exists $clock_terms $master_name] } {
    set names {}
    foreach lib_pin [get_lib_pins -quiet */$master_name/*] {
      if { [get_property $lib_pin is_clock] } {
        lappend names [get_name $lib_pin]
      }
    }
    if { [llength $names] == 0 } {
      error "No clock pin found in the Liberty view of $master_name"
    }
    dict set clock_terms $master_name [lsort -unique $names]
  }
  foreach term_name [dict get $clock_terms $master_name] {
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend ::sram_clock_pins [list [$inst getName] $term_name [$net getName]]
    }
  }
}

if { [llength $::sram_clock_pins] == 0 } {
  error "No SRAM clock pins found on a clock net"
}

# Take the SRAMs off their clock nets until the tree is built. The tree
# builder would put them on one macro tree with the partitions, clocked apart
# from the registers, so POST_CTS_TCL hangs each on the register tree.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name term_name net_name
  [[$block findInst $inst_name] findITerm $term_name] disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off their nets"

# Take the partitions' clock pins off as well, for their own feed after the tree
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "Partition [$inst getName] has no connected core_clk pin"
  }
  lappend ::partition_clock_pins [list [$inst getName] core_clk [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Took [llength $::partition_clock_pins] partition clock pins off their net"

# Keep the clock muxes where placement put them, beside their pins. The tree
# builder otherwise moves a mux to the middle of its loads, which put the
# core clock mux at the die's centre, 145 ps from its pin.
foreach inst [$block getInsts] {
  if { [string match *clock_mux/u_mux [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# The gate split (top_clock_gate_split.tcl) is not run. On the cts-4 trials
# it took 115 to 123 ps off the latest sink, but the FFT input's pipeline
# gate, split into 21 copies over 507 x 131 um, missed its enable setup by
# 424.7 ps before repair and 55 ps after it. Hold repair stopped at its
# buffer limit in those trials with the split and without it alike.
