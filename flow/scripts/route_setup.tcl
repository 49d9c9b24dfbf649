# Global route setup

# Apply the constraints' derates again, because the written SDC drops
# set_timing_derate and repair after global route must see the 5% OCV.
set electrical [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]
puts "Sourcing $electrical"
source $electrical

# Move wiring from M2 up to M4 and M5, because the first pass left M5 at 4%
# while M2 markers kept detailed routing at over 700 after three iterations.
# Set here and not at floorplan, so that the placer does not inflate cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.1
