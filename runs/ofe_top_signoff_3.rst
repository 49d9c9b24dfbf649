Top sign-off on final-3
=======================

`signoff run signoff/ofe_top.toml -j 8 --record` ran on final-3 (layout of
commit 9677463: place-10, cts-5, route-5), with the partition's route-3
layout and views. It took 2 h 16 min and ended in SIGNOFF FAIL: 23 checks passed, slack,
electrical, clocks, ir, size and levels open, and record failed because
the pending row for the missing ofe_top figures had nothing left under it;
the run wrote 14 figures to runs/signoff.csv (setup -62.419 ps, hold
-42.967 ps, power 308.7 mW at TT, 24,578.6 um2 of cells, 1.345 m of wire),
and the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - final-1 (whole run)
     - final-3 (whole run)
   * - slack, setup SS
     - -144.3 ps, 167 endpoints, TNS -3.77 ns
     - -62.4 ps, 135 endpoints, TNS -2.50 ns
   * - slack, hold SS / TT / FF (func)
     - -126.0 ps (1,685) / not listed / -60.1 ps (3,775)
     - -16.0 ps (12) / -24.5 ps (45) / -43.0 ps (499)
   * - electrical
     - 238 pins up to 2.60 ns, 16 unbuffered scan inputs
     - 9 pins up to 0.419 ns; capacitance and port buffers pass
   * - clocks
     - slew 61.3 ps on 6 pins
     - slew 74.8 ps on 10 pins at TT; port register skew passes
   * - ir
     - 3.59% VDD, 3.64% VSS (rail above partition 3, phase table)
     - 3.37% VDD, 3.65% VSS, both at the phase table macro
   * - drc, lvs, equiv, gatesim, crossings, power, grid, macros
     - pass
     - pass
   * - rtl
     - open (1,088 registers, RTL before commit e7e9a2a)
     - pass
   * - routing
     - pass
     - pass
   * - size
     - open, 110,370 cells
     - open, 110,410 cells
   * - levels
     - fail (partition run older than the top's RTL)
     - open: the partition's run is OPEN on its shift hold
   * - record
     - error (no row)
     - fail on the stale pending row; figures recorded

The worst setup path is the core reset register's fan-out to the rings'
filling flags, through a placement buffer tree of BUFx2 to BUFx5 with up to
42 loads a buffer and one hold buffer. The hold misses at SS are the five
configuration decode registers and seven more; at FF they are the rings'
slot tags and read registers into the FFT input. The drop at standard cells
is at most 9.5 mV on VDD and 12.3 mV on VSS (1.8%); only the phase table
macro, crossed by one M5 strap of each net, exceeds 2.5%.

The project's own checks on final-3
-----------------------------------

* Scan shift: 24 chains, 53,020 flops through the partitions, PASS.
* Gray buses (flat, extracted): 16 buses, 46.2 ps skew and 250.2 ps delay
  at most at SS, 25.2 ps and 126.3 ps at FF, PASS.
* Physical: SLVT 22,072 of 201,477 cells (11.0%), channels 6.02 um, PASS.
* Flat timing: SS setup -62.4 ps (TNS -2.02 ns), hold -30.0 ps, core_clk
  738.2 to 891.2 ps; FF hold -104.5 ps on 1,024 failing endpoints, core_clk
  416.4 to 607.3 ps; lane clocks at most 136.7 ps with 7.1 ps of skew; FAIL.
  The FF misses run mostly from the partitions' rotators into the rings'
  slot tags, pack and write registers, from the pack registers into the ring
  SRAMs and from the ring read registers into the FFT input. On the worst,
  the partition's flop is clocked at 377.0 ps and the ring register at about
  564 ps.
