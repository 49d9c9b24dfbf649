Partition rebuilt on the alignment change
=========================================

The alignment change of commit 1125ba1 touches the partition's deskew
buffer: ``align_deep`` flags a held marker at ``DESKEW_DEPTH`` - 7 entries
instead of ``DESKEW_DEPTH`` - 4, and ``align_ready`` also shows, while
reading, that at least 5 entries are left. The partition was therefore
built again from synthesis, by ``make views-ofe_antenna NUM_CORES=8`` in an
empty build, with the scripts of the signed-off layout (eco-2) and the
slow view's clock transition of commit ff7ef74. The run is eco-3.

Stages
------

Every stage ran as before. The detailed route needed eight passes and
2 h 28 min on 8 threads, most of it in the last passes over 3 markers
(M3 and M4), which the seventh pass cleared::

  [INFO DRT-0199]   Number of violations = 4224.   (first pass)
  ... 893, 588, 92, 8, 3, 3
  [INFO DRT-0199]   Number of violations = 0.

The hold ECO swapped ``scan_in_buffer_0`` for its hold twin as on eco-2,
and the head of scan_in[0]'s chain reads +23.9 ps in the stage's shift-mode
session. The views stage ran twice: the first slow view had the core_clk
transition written as 0.060, which the session reads in ps, so it changed
the arcs by 0.016 ps; commit ff7ef74 gives 60, and the slow view's core_clk
latency reads 182.7 to 248.0 ps.

.. list-table:: eco-3 against eco-2, 5% OCV
   :header-rows: 1

   * - Figure
     - eco-2
     - eco-3
   * - Cells at synthesis (sign-off's count)
     - 19,134
     - 19,658
   * - Wire length
     - 73,827 um
     - 75,809 um
   * - Setup at SS, flow's extraction
     - not recorded here
     - +4.1 ps (``u_scheduler/cp_last_long[1][8]``)
   * - Setup / hold, sign-off
     - +15.9 / +2.9 ps
     - +12.3 / +3.6 ps
   * - core_clk tree at SS (own check)
     - 226.8 to 260.7 ps
     - 227.1 to 261.3 ps (skew 34.2 ps)
   * - SLVT share, utilization (own check)
     - 17.2%, 57.4%
     - 17.4%, 57.1%
   * - Power (sign-off)
     - not recorded here
     - 2.54 mW

Synthesis of the RTL before the change in the same flow gives 19,134
cells again, and with only the new deskew buffer 19,658, both repeated
exactly. The deskew buffer itself grows by 20 cells (5,499 to 5,519), the
scheduler shrinks by 32, and the rotator, whose RTL is unchanged, comes out
536 cells larger (10,414 to 10,950). The rotator's growth is the
synthesis's response to the changed module and was not traced further.

Sign-off
--------

The make stage's whole run (``signoff-ofe_antenna``, -j 4) passed 26
checks, DRC, LVS, equivalence, gate-level simulation, slack, IR drop and
mutants among them, and failed only ``record``: the cell count and the wire
length moved by more than 2% from runs/signoff.csv, which holds eco-2's
figures. The change is the RTL's, so the figures were recorded again with
``signoff run signoff/ofe_antenna.toml -j 4 --record``, whose verdict is
given in runs/runs.rst.

The project's checks (``make checks-ofe_antenna``) passed: scan shift
through both chains (3,784 flops), the Gray buses at SS and FF (49.4 ps of
skew and 267.6 ps of delay at most), both clock trees and the SLVT share and
utilization.
