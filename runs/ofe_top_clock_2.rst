Top clock tree with core_clk on the south edge
==============================================

The core_clk and scan_clk pins moved from the north centre to the channel
between partitions 3 and 4 (design review, case C1), and the FFT's clock
gates took registered enables and were split into segments (case C2). The
top was then placed again (place-7, commit a93e003, on the rebuilt
partition's routed views) and its clock tree built by the flow's stage
(cts-1). Two trials of an own trunk ran before, on a copy of place-6 with
the pins moved by script, outside the flow. Arrivals are at the slow corner
with placement parasitics and clock wires estimated as M5.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top flops (ps)
     - Partition pins (ps)
     - Skew (ps)
   * - Stock tree of the flow, cts-1 (place-7)
     - 650.2 to 1022.8, partitions' flops included
     - not split out
     - 372.6
   * - Own trunk, BUFx16f every 150 um, H to 8 x 2 register taps,
       stock tree below the taps (place-6 copy)
     - about 800 to 1,281 in the ring band, 733 to 1,136 in the north band
     - 409.4 to 453.7
     - 528.1
   * - The same with a buffer every 60 um
     - about 830 to 1,335
     - 428.7 to 459.5
     - 566.6

Both miss the specification's 600 ps of insertion and 100 ps of skew.

Cause. Along the trunk to partition 0 each BUFx16f stage took 28 to 30 ps
in the cell and 15 ps in 56 um of wire, so a shorter step only added
stages, and the mux (an AO22x2) took 45 ps more into the first buffer with
a 181 ps slew. The partition pins then come at 410 ps at best, 230 ps
before their flops. Below the taps, the stock tree put the ring band's and
the FFT input's flops 400 to 800 ps after their tap, because each tap
served an area of 92 x 160 um with its clock gates, and the gated branches
were not balanced.

Repair after the tree (cts-1). Setup went from -185.5 ps (TNS -15.4 ns)
to -45.2 ps (TNS -0.1 ns) in 880 iterations, with 531 cells resized and 17
buffers added. Hold stood at -221.3 ps on 31,073 endpoints, which were not
broken down by kind. The worst was a scan input, where a chain stitched by
location joins flops that the tree clocks up to 370 ps apart. Hold repair
stopped the stage:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 31244 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold was still -185.3 ps (TNS -148.4 ns), at
``g_ring[0].u_ring/read_address[0]`` (SI).

What follows. The skew, not the repair, has to be fixed. The trunk needs
buffers placed by the partition pins and by the clock gates' own regions,
the taps smaller regions, and the tree's depth below a gate balanced
against the free branches, before the top is repaired, routed and signed
off. The trunk script is kept out of the flow until it meets the targets
on a placed database. The top's routing, GDS and sign-off run were
therefore not made in this pass.
