# Scan flop swap

# scan_replace fails on this kit, so each DFFHQNx<n> is rebuilt as SDFHx<n>
# of the same Vt. Both store D and drive it on QN, so the function holds.
# SI is looped back to the flop's own QN until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "Scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend plain [list $inst $drive $vt]
  }
}

set swapped 0
foreach entry $plain {
  lassign $entry inst drive vt
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "Scan swap: no SDFHx${drive} for [$inst getName]"
  }

  # record the connections, then rebuild the flop under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set output [dict get $nets QN]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if { [string match "DFF*" [[$inst getMaster] getName]] } {
    incr remaining
  }
}
puts "Scan swap: $swapped flops rebuilt as SDFH, $remaining other flops left"
if { $remaining > 0 } {
  utl::warn FLW 912 "Scan swap: $remaining flops have no scan twin"
}
