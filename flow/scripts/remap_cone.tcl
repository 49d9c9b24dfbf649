# Map the input cone of named registers again, alone, after synthesis
#
# Run by yosys -c on the synthesized netlist (REMAP_NETLIST), in place.
#
# Why: the configuration decoder decodes commit_taken, commit_ok, clear_ok,
# layout_ok, numerology_ok and is_phase from the cfg_data port ahead of
# their registers. The mapper's delay target is the module's deepest path
# (its drop counters), and it knows nothing of the port's input delay, so it
# trades the decode cones' depth for area: route-9 read them as a chain of
# eight gates (246 ps of logic at SS after the port's 410 ps) where a
# balanced tree needs four. Mapped in a module of its own, the cone's own
# depth is the target, and the mapper keeps it shallow.
#
# Steps, each on a fresh design:
#   cut    the module's text is taken out of the netlist, the cone (the
#          registers' D nets back to the ports, through no register) is moved
#          into a module of its own (remap_cone)
#   map    that module is flattened to the cells' functions and mapped with
#          the flow's own ABC script and libraries
#   join   the mapped cone is flattened back into the module
#   check  the new module is proven equal to the old one (equiv_simple,
#          the registers matched by name as cut points); unproven stops the
#          run with an error
# The netlist is then written with the new module in place of the old one;
# the old netlist stays beside it as 1_2_yosys.pre_remap.v.
#
# Environment: REMAP_NETLIST, REMAP_MODULE (the RTL's name), REMAP_REGISTERS (register names
# as in the RTL), REMAP_DIR (work folder), LIB_FILES (the flow's Liberty
# files), ABC_SCRIPT, DONT_USE_CELLS.

yosys -import

foreach var {REMAP_NETLIST REMAP_MODULE REMAP_REGISTERS REMAP_DIR LIB_FILES ABC_SCRIPT DONT_USE_CELLS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "remap_cone: $var is not set"
  }
}
set netlist $::env(REMAP_NETLIST)
set m $::env(REMAP_MODULE)
set dir $::env(REMAP_DIR)
file mkdir $dir

# Standard cells with their functions where asked; registers, macros and
# the partition's view as black boxes
proc read_libs {functions} {
  foreach f $::env(LIB_FILES) {
    set name [file tail $f]
    if {$functions && [regexp {^asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_} $name]} {
      read_liberty -ignore_miss_func $f
    } else {
      read_liberty -lib $f
    }
  }
}

proc slurp {path} {
  set fh [open $path r]
  set text [read $fh]
  close $fh
  return $text
}

proc spit {path text} {
  set fh [open $path w]
  puts -nonewline $fh $text
  close $fh
}

# The module's text: from its 'module' line to the next 'endmodule'
set text [slurp $netlist]
# (hierarchical synthesis names it after its instance: NAME$top.instance)
set pattern "(?n)^module \\\\?(${m}(?:\\\$\[^ (\]*)?)\\s*\\("
if {[regexp -all $pattern $text] != 1} {
  error "remap_cone: module $m is not in $netlist exactly once"
}
regexp -indices $pattern $text start
regexp $pattern $text - m
puts "remap_cone: module $m"
set start [lindex $start 0]
set end [string first "endmodule" $text $start]
if {$end < 0} { error "remap_cone: module $m has no endmodule" }
set end [expr {$end + [string length "endmodule"]}]
spit $dir/old.v "[string range $text $start [expr {$end - 1}]]\n"

# The rest of the netlist's modules as black boxes
proc read_others {} {
  global netlist m
  read_verilog -lib $netlist
  delete =$m
}

# cut
read_libs 0
read_others
read_verilog $dir/old.v
hierarchy -top $m
set registers {}
foreach r $::env(REMAP_REGISTERS) { lappend registers "c:$r\$_DFF_P_" }
select -set ends -module $m {*}$registers
select -assert-count [llength $::env(REMAP_REGISTERS)] @ends
select -set cone -module $m @ends %x:+\[D\] @ends %d %ci*:-\[QN,Q\] @ends %d
select -set cells @cone c:* %i
foreach type {DFF* SDF* ICG* fake* ofe_* remap_cone} {
  select -assert-none @cells t:$type %i
}
tee -q -o $dir/cone_cells.txt select -list @cells
submod -name remap_cone @cells
select -assert-count 1 -module $m t:remap_cone
select -clear
select $m remap_cone
write_verilog -noattr -nohex -nodec -selected $dir/cut.v
select -clear

# map
design -reset
read_libs 1
read_verilog $dir/cut.v
hierarchy -top remap_cone
flatten -wb
select -assert-none t:*_ASAP7_75t_*
techmap
opt -purge
set abc_args [list -script $::env(ABC_SCRIPT)]
foreach f $::env(LIB_FILES) {
  if {[regexp {^asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_} [file tail $f]]} {
    lappend abc_args -liberty $f
  }
}
foreach c $::env(DONT_USE_CELLS) { lappend abc_args -dont_use $c }
abc {*}$abc_args
opt_clean -purge
tee -o $dir/cone_stat.txt stat
write_verilog -noattr -nohex -nodec $dir/map.v

# join
design -reset
read_libs 0
read_others
read_verilog $dir/cut.v
delete remap_cone
read_verilog $dir/map.v
hierarchy -top $m
flatten -separator _
select -assert-none t:remap_cone
opt_clean -purge
splitnets
opt_clean -purge
check -assert -mapped
select $m
write_verilog -noattr -nohex -nodec -selected $dir/new.v
select -clear

# check
design -reset
read_libs 1
read_others
read_verilog $dir/old.v
yosys rename $m remap_gold
read_verilog $dir/new.v
yosys rename $m remap_gate
flatten -wb remap_gold remap_gate
opt_clean
equiv_make remap_gold remap_gate remap_equiv
hierarchy -top remap_equiv
equiv_simple -seq 1
tee -o $dir/equiv.txt equiv_status -assert

# The new module in place of the old one
set new [slurp $dir/new.v]
set nstart [string first "module " $new]
set nend [string last "endmodule" $new]
if {$nstart < 0 || $nend < 0} { error "remap_cone: no module in $dir/new.v" }
set new [string range $new $nstart [expr {$nend + [string length "endmodule"] - 1}]]
file copy -force $netlist [file rootname $netlist].pre_remap.v
spit $netlist "[string range $text 0 [expr {$start - 1}]]$new[string range $text $end end]"
puts "remap_cone: $m rewritten in $netlist"
