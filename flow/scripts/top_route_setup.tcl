# Top global route setup

# Apply the constraints' derates again, because the written SDC drops
# set_timing_derate and repair after global route must see the 5% OCV.
set electrical [file join [file dirname $::env(CONSTRAINTS_SDC)] $::env(DESIGN_NAME).electrical.tcl]
puts "Sourcing $electrical"
source $electrical

# Move wiring from M2 and M3 up to M4 to M7, as in the partition. Set here
# and not at floorplan, so that the placer does not inflate cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
