# Clock tree report at one corner

set timing_reports {clocks}
source [file join [file dirname [info script]] flat_timing.tcl]
