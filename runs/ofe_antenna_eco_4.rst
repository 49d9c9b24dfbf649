Partition rebuilt on the rejoin mend
====================================

Commit d70221e adds the output ``align_full`` to the partition's deskew
buffer (Hold with at least ``DESKEW_DEPTH`` - 4 entries), one register and
one port. The partition was therefore built again from synthesis, by ``make
NUM_CORES=12 views-ofe_antenna`` in an empty build on a new machine, with
the scripts of commit 4574efb up to the route and the ECO stage of commits
166ecf5 and 895c987. The run is eco-4.

Stages
------

The plan, which places the synthesized cells and scan flops at 52%, takes
one more row than eco-3: the die is 77.976 x 78.03 um (core 75.816 x
75.87 um, 51.9% planned), and the floorplan check now holds the partition
to that outline. The detailed route needed five passes and 47 min on 12
threads::

  [INFO DRT-0199]   Number of violations = 6813.   (first pass)
  ... 886, 500, 18
  [INFO DRT-0199]   Number of violations = 0.

The head of scan_in[0]'s chain is now ``u_deskew/g_entry[20].stored[6]``,
122 um from the port buffer at the north edge (eco-3's head stood next to
it). The ECO stage as it was, which swaps the port buffer for HB1xp67 on
the same wires, stopped twice:

- Swapped on the database read from the file and extracted after it, the
  extractor found that ``scan_in_buffered_0`` did not start from a pin
  (RCX-0114) and read the head at -42.7 ps at SS; the stage failed its
  3 ps check.
- Swapped after the extraction in the same session (commit 1385f7b), the
  stage read +41.9 ps, but sign-off found ``scan_in_buffered_0`` open (the
  routed wire does not reach the swapped cell's output pin), slew 0.39 ns
  on it, and thousands of min-area and corner-spacing markers, because the
  database was written after the extraction had dropped the wires'
  patches. That layout was not kept.

With BUFx2 the routed head reads +0.3 ps at SS and +5.7 ps at FF in the
flow's extraction. The stage now (commit 166ecf5) extracts in a session of
its own, reads the routed database afresh with that SPEF, puts one HB1xp67
before every shift-mode endpoint under 3 ps (here the head alone,
``eco_hold_03480`` at 19.17, 4.32 um), legalizes it among the locked cells
and routes the two touched nets incrementally; a third session extracts the
result and fails unless every shift-mode endpoint keeps 3 ps. The detailed
router's whole-die pass read 495 markers and 493 after its second pass
(its own check of the routed database read from the file, before any
change, finds 240: 171 end-of-line keep-outs, 38 metal spacings, 14 corner
spacings, 12 end-of-line spacings and 5 min widths of 9 nm slivers); a
try with eight passes stayed at 493 after three and was stopped, so the
route ends after two passes (25 min for the stage). The check read the
worst shift-mode hold at +5.8 ps at FF
(``u_scheduler/cp_last_normal[1][2]``) and the head beyond +24.5 ps at SS.

.. list-table:: eco-4 against eco-3, 5% OCV
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
   * - Cells at synthesis (sign-off's count)
     - 19,658
     - 19,746
   * - Wire length (sign-off)
     - 75,809 um
     - 74,915 um
   * - Setup at SS, flow's extraction
     - +4.1 ps
     - +14.4 ps (``u_scheduler/cp_last_long[0][8]``)
   * - Setup / hold, sign-off
     - +12.3 / +3.6 ps
     - +15.4 / +6.3 ps
   * - core_clk tree at SS (own check)
     - 227.1 to 261.3 ps (skew 34.2 ps)
     - 214.0 to 255.1 ps (skew 41.1 ps)
   * - SLVT share, utilization (own check)
     - 17.4%, 57.1%
     - 18.2%, 56.8%
   * - Power (sign-off)
     - 2.54 mW
     - 2.54 mW

Sign-off
--------

``signoff run signoff/ofe_antenna.toml -j 4 --record`` on eco-4 read
SIGNOFF PASS with 26 checks passed (lvs, routing, drc, slack, electrical,
gatesim, equiv, bench, coverage and mutants among them; frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable) and
wrote its figures to runs/signoff.csv. The project's checks (``make
checks-ofe_antenna``) passed: scan shift through both chains (3,785
flops), the Gray buses at SS and FF (56.6 ps of skew and 271.5 ps of delay
at most, at SS), both clock trees (lane_clk 120.0 to 125.8 ps at SS) and
the SLVT share and utilization.
