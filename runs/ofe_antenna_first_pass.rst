Antenna partition back end, first pass
======================================

The first pass took ``ofe_antenna`` from its placed database (die 77.976 x
70.74 um, 3,784 flops, 19,353 cells with taps left out) through the clock
tree, repair at the slow and fast corners and global routing. Detailed
routing had not converged when the session ended, so there is no
``6_final.odb``, GDS, routed view or sign-off run from this pass yet. The
run was started with::

  make -f Makefile -f flow/backend.mk final-ofe_antenna

Stages before the clock tree were up to date. NUM_CORES was 4, since the
top's placement ran at the same time.

Clock tree and repair
---------------------

The tree was built with LVT buffers (BUFx4, BUFx8 and BUFx12) and clock
wires estimated as M5. Timing repair ran in POST_CTS_TCL after the
functional constraints were read again with the tree built, so that the
port delays count from the mean register arrival. From ``4_1_cts.log``::

  Before repair
  worst slack max -112.6
  worst slack min -19.5
  tns max -2545.1
  [INFO RSZ-0046] Found 3339 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3987 hold buffers.
  After repair
  worst slack max 1.7
  worst slack min 19.5
  tns max 0.0

Global route then found no overflow and repaired 165 more hold endpoints.
The tree, read after global route with placement parasitics and the 5%
OCV, is given below. The partition's share of the 600 ps insertion is not
stated in the specification, and the core tree uses about half of it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Budget skew (ps)
   * - core_clk
     - slow
     - 211 to 283
     - 72
     - 100
   * - core_clk
     - fast
     - 118 to 160
     - 43
     - 100
   * - lane_clk
     - slow
     - 122 to 150
     - 28
     - 80

Figures by stage
----------------

Slack is at the slow corner for setup and at both corners for hold, with
the SDC's uncertainty and the 5% OCV. The hold figure includes the flow's
20 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After tree and repair
     - After global route
   * - Setup WNS (ps)
     - 74.5 (ideal clocks)
     - 1.7
     - 0.6
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Hold WNS (ps)
     - 10.7 (ideal clocks)
     - 19.5
     - 20.0
   * - Cell area (um2)
     - 2,979
     - 3,455 (with hold buffers)
     - 3,455
   * - Utilization
     - 57%
     - 66%
     - 66%
   * - SLVT share
     - 19.5%
     - (not counted)
     - 15.7%
   * - Global route overflow
     - (none run)
     - (none run)
     - 0

Hold buffers on the scan chains
-------------------------------

Of the 4,382 hold buffers in ``4_cts.odb``, 2,901 drive a scan input (SI)
directly and most of the rest drive further hold buffers, while only 69
reach a functional D pin. The chains are stitched by location, so each
flop's QN goes straight into its neighbour's SI, and the hold target was
the SDC's 8 ps uncertainty plus the configuration's 20 ps hold margin.
These buffers raised the utilization from 57% to 66%, against the
specification's 58%. The SLVT share stayed at 15.7%, well under 28%.

The fix for the next pass is a smaller hold margin for this partition. It
has not been applied, because the margin that sign-off leaves is not yet
known; it should be set from the first routed sign-off's hold slack, and
the top still needs 4 to 6 ps of it for flat timing.

Detailed routing
----------------

Detailed routing had not finished when the session ended. It was still
converging, and it was left running in its eighth iteration. The first
four iterations took 10 to 18 minutes each on 4 threads, and later ones 3
to 12. The markers fell as follows (``5_2_route.tmp.log``)::

  Iteration 0   8013
  Iteration 1   1082
  Iteration 2    743
  Iteration 3     86
  Iteration 4     21
  Iteration 5     29
  Iteration 6     16
  Iteration 7     16

Iteration 0 had most of its markers on M2 (1,983 end-of-line keep-outs,
1,694 rechecks and 643 shorts). Global route had left the upper layers
almost empty:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, first pass
     - Usage, trial
   * - M2
     - 43.1%
     - 50.2% (demand down from 54,923 to 42,456)
   * - M3
     - 33.4%
     - 35.1%
   * - M4
     - 14.0%
     - 19.5%
   * - M5
     - 3.7%
     - 7.8%

Fix. Global-route adjustments of 0.5 on M2, 0.35 on M3 and 0.1 on M4 and
M5 replace the platform's flat 0.25 in PRE_GLOBAL_ROUTE_TCL for the next
pass. A global route alone of ``4_cts.odb`` with them (the trial column)
moved 23% of the M2 demand to M4 and M5 with no overflow. Its effect on
detailed routing has not been measured yet.

Not run or unchecked
--------------------

- Detailed route to zero markers, antenna check, fill, ``6_final.odb``,
  ``6_final.gds`` and the routed picture.
- The routed views (LEF and Liberty at slow, fast and typical), each in
  its own session.
- ``signoff run signoff/ofe_antenna.toml``, so no sign-off figure is
  known for setup, hold, clocks, drop, DRC or LVS.
- Static IR drop (0.5% budget) and the M5 supply pins were not looked at.
