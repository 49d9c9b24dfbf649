# Clock wire parasitics

# Estimate clock nets on M5, where the tree is routed with M4, since the
# platform's 51 ohm/um clock wire is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
puts "Clock wires estimated as M5"
