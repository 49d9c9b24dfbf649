Top clock stage after final-2 (cts-4 trials, cts-5)
====================================================

Flat timing of final-2 and the grid of final-1 were read before this pass.
Every figure below is at SS with placement parasitics unless it says
extracted; all rest on the fake SRAMs' typical-only views and are
estimates.

What final-2 showed
-------------------

Flat timing of final-2 (both netlists, extracted, SS) put core_clk at 726.9
to 897.0 ps, grouped as follows (register clock pins)::

    partitions        27,624   841.9 to 897.0   median 872.2
    u_fft             14,795   726.9 to 883.6   median 785.9
    g_ring (8)         5,976   773.4 to 896.8   median 825.3
    u_cfg_decoder        315   773.8 to 825.3   median 799.1

The balance had read all of them within 861.3 to 954.2 ps. The same path
from core_clk to a tree leaf's driver took 448.2 ps at cts-3 with clock
wires estimated as M5 and 363.9 ps extracted: the trunk's wires came out at
0.55 to 0.6 of their estimated delay, while the partitions, fed through
chains of small buffers on short wires, came out near their estimate. So the
top's registers ended about 85 ps before the partitions' flops. Under one
FFT delay-line gate, two leaves each had a balance chain of seven BUFx2 of
their own, 190 and 258 ps extracted, so the words' shift paths between them
paid the 5% derate on both chains.

The configuration word inputs' hold (-90.3 ps on cts-3's database) counts
from the mean clock arrival, early, against the word register's clock,
late. The repair left them because the input's net also feeds the commit
logic, whose setup had 2.1 ps.

The drop of final-1 (3.59%) lay on the first row rail above the
partitions: the macro grids' halo equalled the rows' halo (2 um), the top's
M5 straps ended 12 nm below that rail, and it kept vias to M5 on only 70 of
136 straps, with gaps of up to 59 um. The second spot is the phase table
macro (fakeregfile_32x46, 6.08 um wide), crossed by one M5 strap of each
net; the drop at the macros' nodes grows as they narrow (23.6 mV at the
phase table, 11 mV at the 8.36 um output FIFO macros, 4.4 mV at the 16.7 um
128x64, about 2.7 mV at the 256x64).

Changes (commits d035e7d and 9677463)
-------------------------------------

* Grid: the macro grids' halo is 1 um, under the rows' 2 um. The first rail
  above the partitions then has 141 via stacks to M5 (floorplan of this
  pass). The small macros' grid is unchanged.
* Clock wires are estimated as M6 through the clock stage (M6's resistance
  times capacitance is 0.63 of M5's).
* The balance delays a clock gate's whole subtree ahead of the gate by what
  its latest sink lacks, and pads the leaves only by what they still lack,
  and it takes such a chain back when the subtree ends late.
* ``top_port_hold.tcl`` puts BUFx2 stages ahead of the data pin of each
  register that an input port reaches short of the hold margin, as many as
  its setup slack affords (18 ps of hold and 28 ps of setup a stage), before
  the hold repair.
* Each hold pass may add 40% of the instances in buffers.

Trials (cts-4)
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Target (latest sink)
     - Balance cells
     - Hold repair
   * - Gate split (61 copies), M6
     - 726.4 ps
     - 2,573
     - 42,286 endpoints under 30 ps; stopped at 31,569 buffers (RSZ-0060)
   * - Split, shift-structure gates kept whole (48 copies), M6
     - 717.9 ps
     - 2,782
     - 42,199 endpoints; stopped at 31,572 buffers
   * - No split, M6
     - 841.2 ps
     - 6,416
     - 43,180 endpoints; stopped at 32,255 buffers, hold TNS -35.7 ns left
   * - No split, M5
     - 930.7 ps
     - 7,787 after two passes
     - 43,967 endpoints; stopped by hand at 16,140 iterations, TNS -58.2 ns

The split takes 115 to 123 ps off the latest sink, but the FFT input's
pipeline gate (337 registers over 507 x 131 um) became 21 copies whose
enables missed setup by 424.7 to 433.8 ps before repair and 55 ps after it,
and the hold repair stopped at the limit with or without it. The split is
therefore not run; ``top_clock_gate_split.tcl`` stays in the repository.
cts-3 (commit d7f8b30), on the RTL before commit e7e9a2a, had 43,596
endpoints under the margin and took 13,534 hold buffers in three passes.
Why the same margin now takes 62,891 by the same count was not traced further in this pass.

cts-5
-----

.. list-table::
   :header-rows: 1

   * - Item
     - cts-5
   * - Balance
     - target 841.2 ps, 33 gate subtrees delayed as a whole, 4,816 cells,
       sinks 786.1 to 892.5 ps
   * - Before repair
     - setup -151.8 ps (TNS -19.96 ns), hold -89.2 ps
   * - Port hold
     - 174 cells on 36 registers; five decode registers from cfg_data[28],
       [29] and [30] left, 22.6 to 70.5 ps short, whose setup is at -20.7
       to +43.7 ps
   * - Hold repair
     - 42,925 endpoints under 30 ps, then 7,865, then 61 in three passes
   * - After repair
     - setup -20.9 ps (TNS -0.76 ns), hold -18.7 ps
   * - Cells inserted
     - 62,891 hold cells by the stage's count, which takes names that
       begin with ``hold`` (cts-3: 13,534 by the same count); 72,095 hold
       cells with those inside modules; 1,815 tree buffers, 1,260 tree
       loads, 4,816 balance cells; 231,938 instances in all
   * - report_clock_latency, placement parasitics
     - 671.5 to 871.6 ps with the 5% derate (rise)

The five decode registers take the configuration word straight from the
pins through up to six gates, so both setup and hold are judged from the
mean arrival on the same paths; registering the word before the decode is
the fix, which is an RTL change after freeze and is listed in tb/pending.
