Top clock tree, first trials
============================

Two clock trees were built on a trial placement of ``ofe_top`` (place-4,
commit b4e8f83) with the routed partition's views of route-2, without
timing repair. Arrivals are at the slow corner with placement parasitics
and clock wires estimated as M5. The partitions' flops come a further 229
to 265 ps after their clock pin (route-2), which the views do not carry as
clock-tree latency, so that column adds them by hand.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top flops (ps)
     - SRAM clock pins (ps)
     - Partition pins (ps)
     - Partition flops (ps)
   * - Stock tree of the flow, hooks of flow/backend_top.mk
     - 728 to 930
     - 849 to 1019
     - 555 to 616
     - about 777 to 881
   * - Own trunk of BUFx16f from a multiplexer at the pin, an H along the
       partitions' pins and 8 x 2 regional taps, stock tree below the taps
     - 501 to 843
     - 544 to 658
     - 581 to 584
     - 810 to 849

Both miss the specification's 600 ps of insertion and 100 ps of skew for
core_clk. The lane clocks met theirs (133 to 160 ps, skew 14 to 19 ps).

Cause. The core_clk pin is at the centre of the north edge, and the
farthest partition clock pin is about 620 um of wire away. Each trunk stage
costs about 28 ps in the cell and 0.6 ps/um of wire on M5, and driving a
partition's clock pin (265 fF in its view) costs about 75 ps even from a
BUFx24. That puts the partitions' pins at 440 ps or later with M5 wires
(about 370 ps if the trunk were held to M7, which the flow cannot yet ask
for net by net), and their flops at 635 ps or later. The spread at the top
comes from the two large FFT clock gates (4,128 and 2,080 flops), whose
flops sit four levels below the gate at 784 to 843 ps.

What follows. The plan's place for core_clk (north edge, centre) cannot
meet the insertion target with the partitions along the south edge. Moving
the core_clk pin to the south edge, between the partitions, changes the
plan and needs its review first. The large gates need a clone per region.
Until then the top's clock tree, routing and sign-off run stay open, and
the trunk script is not part of the flow.

A first full clock tree stage with repair on the stock tree stalled at
-243.7 ps of setup (TNS -54.5 ns) on a clock gate enable in the FFT
(``u_fft/busy_count`` to the stage 5 gate, about 700 ps of buffered wire),
and was stopped.
