Top cell count trials (size-1 to size-6)
========================================

Sign-off counts 110,410 cells in the top outside the partitions, buffers
and ties aside, against a ceiling of 57,000 (planned 38,000). The trials
below looked for the gap in the mapping and in the storage of the shift
registers. Each is the flow's synthesis of the top, run by hand in a scratch
build on the sources of commit b7664d2 with the changes named, and each
figure is sign-off's own count (``signoff run --only size`` with the
scratch build's results). None of them was taken into the design.

Where the cells are
-------------------

Counted by unit in final-9's synthesized netlist (buffers and ties aside;
the sum is 110,451, 41 more than sign-off's figure):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Inverters
   * - Five twiddle multipliers
     - 41,985
     - 3,960
     - 3,110
   * - Twelve FFT stages
     - 30,423
     - 9,564
     - 10,163
   * - of which the flip-flop delay lines
     - 15,826
     - 7,904
     - 7,904
   * - Eight rings
     - 22,896
     - 5,944
     - 5,291
   * - Coefficient units and generator
     - 6,491
     - 904
     - 725
   * - Feed registers
     - 2,463
     - 821
     - 821
   * - Decoder, symbol control, FFT control and input, event delays,
       output FIFO, arbiter, reset
     - 6,193
     - 1,555
     - 918

The library's flip-flops (DFFHQN, and SDFH after the scan swap) have an
inverted output only, and the netlist holds 21,037 inverters for 22,748
flip-flops. Synthesis keeps each module apart, so an inversion that
crosses a module's port, or lies between two flip-flops, stays an inverter.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells (sign-off)
   * - final-9
     - none (synthesis of commit 39992fa, same RTL as b7664d2)
     - 110,410
   * - size-1
     - ABC's area script in place of its speed script (``ABC_AREA=1``)
     - 135,180
   * - size-2
     - The FFT's flip-flop delay lines shift with an inversion at every
       word, so alternate words hold complemented data
     - 102,650
   * - size-3
     - size-2, and the rings' packing registers likewise, the complemented
       lanes kept so in the ring SRAMs and restored on the read side
     - 105,700
   * - size-4
     - size-2, and the packing registers restored ahead of the SRAM write
     - 101,340
   * - size-5
     - size-3's RTL, synthesized flat (``SYNTH_HIERARCHICAL=0``)
     - 93,473
   * - size-6
     - flat synthesis, RTL unchanged
     - 99,729

The first synthesis had tried a Booth mapping of the multipliers (108,061
against 109,095), which does little here because the multipliers are
written as sliced carry-save arrays and hold no multiplier operator.

The testbench passed on the RTL of size-3 and of size-4 (``signoff run
--only bench``, 21 of 21 items each), so the storage changes are exact.
Their gain is in the count more than in the layout. In final-9 every link
of stage 5's delay line holds its inverter and, on 3,947 of its 4,064
links, two or more hold buffers as well (read from the routed netlist), because
these flop-to-flop paths are hold-critical. Without the inverter the hold
repair has to make up its delay with another buffer, which sign-off does
not count. The flat synthesis absorbs inversions into the logic across
module ports, which is a real saving (size-6 against final-9), but it holds
732 fewer flip-flops, because it merges registers that the design
duplicates on purpose: 595 bits of the per-partition broadcast registers,
the twiddle entry copies and the registered run enables beside each clock
gate. It would need those registers kept by name before it could be used.

Result
------

No trial comes near the ceiling. Without its five multipliers final-9's
synthesis would still count 68,425 cells, and the best of the changes
above (size-5) takes 16,937 cells off the whole. A count under 57,000
would take a different FFT, with fewer general multipliers (radix 2^4
has two), which changes the FFT's bit-exact definition and is a change to
the plan. The rings cannot shed their packing registers, because the
plan's 256-bit ring macros have no write mask. The size
row stays open in the pending list with final-9's figure, and the trials
are recorded here with their cause.
