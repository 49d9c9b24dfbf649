First synthesis
===============

Cell counts by unit from the flow's synthesis (ASAP7, LVT, RVT and SLVT,
hierarchical), before placement buffers.

Partition
---------

At ``DESKEW_DEPTH`` 32 (commit 5286f52) the partition gave 17,557 cells.
The deskew buffer grows by about 110 cells per entry, so no allowed depth
reaches the planned 24,000. The depth was set to 48, the nearest, which
gave 20,007 cells. After placement (place-2 in the table of runs):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - u_deskew
     - 5,232
     - 926.7
   * - u_elastic_buffer
     - 1,694
     - 263.7
   * - u_rotator
     - 10,736
     - 1,541.6
   * - u_scheduler
     - 1,243
     - 183.4
   * - own logic
     - 448
     - 37.1
   * - total
     - 19,353
     - 2,952.7

Top
---

The top's own logic came to 109,095 cells at its first synthesis (commit
5286f52 RTL, partitions as black boxes), against 38,000 planned and the
size check's ceiling of 57,000. The five complex twiddle multipliers of the
FFT are 7,700 to 8,000 cells each (39,000 in all), its flip-flop delay lines
8,160 flip-flops and about 16,000 cells, its twelve butterfly stages about
13,000, and the eight rings about 25,000 with their packing and read
registers. A Booth-encoded build of the multipliers (yosys synth -booth)
gave 108,061, so it was not kept. This stands open in the pending list.
