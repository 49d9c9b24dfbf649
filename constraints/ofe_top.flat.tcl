# ofe_top flat timing, crossings inside the partitions

# Read after ofe_top.func.sdc when the partitions' netlists are linked in
# place of their views. Each partition's lane clock meets core_clk only in
# its elastic buffer, bounded as in the partition's own constraints.
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_clock [get_clocks lane${lane}_clk]

  # Gray pointers, hold and request toggles into the core side
  set_max_delay 800 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
  set_false_path -hold -from $lane_clock -to [get_clocks core_clk]

  # Read pointer, reset and acknowledge toggles into the lane side
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
  set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
}
