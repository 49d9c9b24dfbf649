Top placements 4 and 5: pipelining against the placed paths
============================================================

Both runs placed ``ofe_top`` on the same floorplan (die 735 x 409 um,
1.80 to 1, partitions 77.976 x 77.76 um at an 84 um pitch along the south
edge). Timing is at the slow corner with 5% OCV, the SDC's uncertainty and
ideal clocks, from ``placed_timing.rpt`` and a report of every failing
endpoint. SRAM timing rests on the typical-only views, so the figures are
estimates.

Place-4 (commit b4e8f83, in a scratch clone with views of the placed
partition) carried the first round of RTL fixes: two-stage twiddle
products, registered copies of the output FIFO's stop, the grant
registered at the rings and FFT input, and own flops for the cfg_ outputs.
It read a worst slack of -171.8 ps and a TNS of -50.7 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
   * - u_cfg_decoder
     - 160
     - -171.8
   * - Twiddle multipliers, stages 2 to 10
     - 99 to 118 each
     - -99.8 to -131.4
   * - u_fft_input
     - 14
     - -113.8
   * - cfg_aligned outputs
     - 7
     - -25.3

The decoder's staged word was decoded and written into configuration
registers that the placer spread across the die, through two long wires in
one cycle. The half products were fed from registers far from the
multipliers. The FFT input's 8:1 select crossed the ring band in one cycle.

Place-5 (commit 9489ddd, routed partition views of route-2) carried the
second round: the commit is decoded ahead of its input flop and checked on
flops written beside the staged word, events and drops are registered
first, each multiplier registers its inputs and saturates in a stage of its
own, and the FFT input registers a select within each ring pair. It read a
worst slack of -135.2 ps and a TNS of -19.1 ns, hold -12.4 ps before hold
repair, and 114,190 cells at synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
   * - Twiddle multipliers, stages 2 to 10
     - 64 to 75 each
     - -78.6 to -135.2
   * - u_arbiter
     - 2
     - -40.3
   * - Ring controllers
     - 12
     - -38.9
   * - u_symbol_ctrl
     - 56
     - -32.2
   * - u_cfg_decoder
     - 2
     - -28.0
   * - FFT twiddle generator
     - 14
     - -17.1

Everything but the multipliers is now within the -41 ps aim. The worst
multiplier path runs from its own input register (128.5 ps clock to output
into a fanout of 16 through two buffers) through the 16 x 9 partial product
and a rippled final adder of about 20 cells to a half-product register::

  u_fft/g_stage[2].g_twiddle.u_multiplier/sample[0]$_DFF_P_/QN   128.5
  ... NOR2, NAND2, OAI21, AND3, ... MAJ, OA211, OA21, OR2, AO32 ...
  u_fft/g_stage[2].g_twiddle.u_multiplier/partial_qc_high[23]/D  901.0
  slack (VIOLATED)                                               -135.2

The next step is a product that ends in carry-save form in one stage and
adds in the next, with the sample register duplicated for its fanout. This
has not been run.

Place-6 (commit eb4cc7e) carried the third round: each product takes three
slices of its twiddle from its own copy of the sample register, and the
slices are summed in the next stage, with the latency unchanged. It read a
worst slack of -39.7 ps and a TNS of -0.4 ns, hold -12.3 ps before hold
repair, and 116,708 cells at synthesis. The multipliers no longer appear
among the worst paths, which now run from the core reset pipeline to the
twiddle generator (-39.7 ps) and from the FFT's busy count to the SRAM
delay words (-35.1 ps). This is within the -41 ps aim. The clock tree,
which will move every figure, is not built yet.
