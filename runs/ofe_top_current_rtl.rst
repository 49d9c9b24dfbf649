The top on the alignment mends' RTL (route-8 to route-10, final-10 to final-12)
===============================================================================

The alignment mends of commits 1125ba1, f624756 and d70221e change the
top's symbol controller and configuration decoder and, with d70221e, add
the partition's ``align_full`` output. This record keeps the top layouts
made on that RTL. final-12 is the one run through the whole sign-off.
Timing, power and IR drop at the top rest on the fake SRAMs' typical-only
views and are estimates.

route-8: commit 1125ba1's RTL
-----------------------------

Rebuilt from synthesis on eco-3's partition views (``make final-ofe_top``,
scripts of commit ff7ef74): 110,592 cells at synthesis (110,410 before; the
trim's logic adds 182). Placement read setup -45.3 ps (TNS -566.5 ps) at
SS with ideal clocks and a global route without overflow (place-12, ``make
report-ofe_top``). The clock stage balanced the tree to 828.2 ps at the FFT
input's registers (777.0 ps on route-7) and ended at setup -20.3 ps and
hold -38.6 ps after repair (cts-9, placement parasitics, against route-7's
-3.2 and +1.4 ps).

The route stage (12 threads) routed globally without overflow and in
detail clean after ten passes (44,847 router markers after the first, 0
after the tenth) in 3 h 43 min, more than twice route-7's 1 h 36 min. With
the flow's extraction it read setup -93.4 ps at SS on 45 endpoints (TNS
-1.46 ns) and hold -42.0 ps at SS, -23.5 ps at TT and -17.1 ps at FF. The
worst setup paths end at FFT stage 6's written flags and start at the
stage's delay-line registers, whose gated clock arrives 154 ps after the
capture's (883.6 against 729.3 ps): the balance chain of BUFx2 cells before
the delay line's segment gate and its three buffer levels came out slower
when routed than the clock stage estimated.

The ECO stage's threshold-voltage swaps (340, SLVT share 11.9%) took this
to setup -13.9 ps on 2 endpoints (the decoder's ``commit_ok`` and
``commit_taken`` from ``cfg_data``) and hold -27.4 ps at SS, -15.4 ps at TT
and -9.8 ps at FF, one endpoint each (the decoder's ``clear_ok``). Its
insertion step first stopped on a Tcl domain error on an arrival that no
path reaches (mended by commit 12072d8); run again, it made the same 340
swaps, 3 driver clones and 13 delay cells, after which the flow's timing
read setup -13.7 ps and hold -3.9 ps at SS, +2.2 ps at TT and +3.7 ps at
FF. Its incremental detailed route then stopped in its first pass with
DRT-1231 (no access point at the scan enable pin of
``g_ring[0].u_ring/pack_low[111]``), after 78 min of the stage. Two of the
clones sat on scan_en buffer nets whose far pins read 322.8 and 332.7 ps
of slew; whether the stop came from them was not traced. Commit 4fa1ab0
gives each new cell a free site on either side and, after a DRT-1231 stop,
destroys the wires of every net on the named pin's cell and routes again,
at most four times.

place-14, cts-10 and route-9: commit d70221e's RTL
--------------------------------------------------

``make NUM_CORES=11 final-ofe_top`` on eco-4's views, scripts of commit
895c987. The plan keeps the die at 735.0 x 409.0 um with the taller
partitions. Placement (58 min on 11 threads) read setup -24.4 ps (TNS
-69.8 ps) and hold -17.9 ps at SS with ideal clocks and a global route
without overflow (M2 at 12.5% of its capacity). The same make run, resumed
with 13 threads, built the clock tree (cts-10, 43 min), balanced to
814.9 ps at FFT stage 10's multiplier registers, and after hold repair with
about 9,900 buffers read setup -25.8 ps (TNS -142.4 ps) and hold -21.5 ps
with placement parasitics. It routed (route-9) without global-route
overflow and in detail clean after six passes (41,617 router markers after
the first, 0 after the sixth) in 2 h 47 min, 33.1 GB at peak.

Extracted in the ECO stage, route-9 read setup -92.4 ps at SS on 39
endpoints and hold -25.4 ps at SS, -36.2 ps at TT and -66.8 ps at FF (1,148
endpoints). The stage's 853 threshold-voltage swaps (SLVT share 10.7%) left
setup -41.1 ps on 4 endpoints and hold -30.0 ps at FF on 24 (the FFT
input's ``pair_bus`` registers among them), +0.9 ps at SS and +5.0 ps at
TT. Three of the setup endpoints are the decoder's ``commit_taken``,
``commit_ok`` and ``clear_ok``, reached from ``cfg_data``.

The decoder's port paths, read on the swapped database at SS in the
functional mode:

- ``commit_taken`` -38.0 ps, ``commit_ok`` -21.2 ps, ``clear_ok``
  -18.1 ps; ``layout_ok`` +9.15 ps of setup and -5.26 ps of hold. The
  worst path, ``cfg_data[2]`` through its input buffer, OR3x2, OR5x1,
  OR4x1, NOR2x1, AND2x2, AND4x2 and AND2x2 to D, has about 246 ps of logic
  after the port's 410 ps input delay.
- The decoder's leaf is clocked at 646.6 ps early and about 746 ps late;
  the port budget's reference register
  (``u_fft/g_stage[4].u_stage/sample_out[8]`` in that session) at
  663.2 ps early and 774.9 ps late. The capture of a port path takes the
  early arrival, the budget the reference's late one: of the 128 ps
  between them, about 23 ps is the decoder's earlier nominal arrival and
  the rest the 5% derate on both branches.
- Shift-mode hold at SS: ``layout_ok`` -17.1 ps, ``commit_ok`` +5.6 ps,
  ``clear_ok`` +11.7 ps, ``numerology_ok`` +16.6 ps, ``commit_taken``
  +25.7 ps (about 12 ps under functional hold). The worst setup and worst
  shift-mode hold of each endpoint sum to -12.3 ps (``commit_taken``),
  -15.6 ps (``commit_ok``), -6.4 ps (``clear_ok``) and -8.0 ps
  (``layout_ok``), so no move of the decoder's clock meets both.

The cones are deep because the mapper's delay target is the decoder
module's deepest path (its drop counters), and it does not see the port's
input delay: it traded the six decode cones' depth for area. Commit
a18d79f maps those cones again alone after synthesis
(``flow/scripts/remap_cone.tcl``, proven equal to the old module before the
netlist is rewritten). On the top's synthesized netlist, at SS without
wires, the cones' depth from ``cfg_data`` falls from 218.5 to 117.7 ps
(``commit_taken``), 199.9 to 113.4 ps (``commit_ok``), 196.9 to 126.0 ps
(``clear_ok``) and 163.5 to 109.6 ps (``layout_ok``); ``numerology_ok``
rises from 100.7 to 123.6 ps, and the shortest paths are unchanged.

route-9's insertion step (4 driver clones, no input buffer moved, 4 cells
sized on the decoder's setup paths, then delay cells at about 2 min each)
was still running when its machine was replaced; nothing of route-9's
build was kept.

place-15: the rebuild on a new machine
--------------------------------------

The machine's build folder was empty at the start of this run. ``make
NUM_CORES=12 views-ofe_antenna`` rebuilt the partition from synthesis with
the scripts of commit f33e2d7; its ECO stage placed the same single hold
buffer as eco-4 (``eco_hold_03480`` at 19.17, 4.32 um), so the partition is
eco-4 again. ``make NUM_CORES=12 final-ofe_top`` at commit a18d79f then
started the top from synthesis on those views, with the decoder's cones
mapped again (place-15).

Synthesis counts 1.1104e+05 cells outside the partitions, buffers and ties
aside (``signoff run --only size``), as place-14 did. The plan is
unchanged. Placement took 48 min on 12 threads (``make report-ofe_top``,
ideal clocks, slow corner, 5% OCV):

.. list-table:: place-15 against place-14
   :header-rows: 1

   * - Figure
     - place-14
     - place-15
   * - setup WNS
     - -24.4 ps
     - -65.9 ps
   * - setup TNS
     - -69.8 ps
     - -834.1 ps
   * - hold WNS
     - -17.9 ps
     - -18.1 ps
   * - global route overflow
     - 0
     - 0
   * - M2 usage
     - 12.48%
     - 12.39%
   * - wire length
     - 1,394,991 um
     - 1,390,836 um

The worst paths are single ones: ``u_antenna7/ring_first`` to
``g_ring[7].u_ring/drop`` through an AND3x1 driving 215 ps of slew
(-65.9 ps), and the synchronous reset from ``u_reset_ctrl/core_rst_n_top``
to the decoder's ``aligned_enabled[2]`` and ``[1]`` (-49.6 and -44.5 ps);
the next endpoints read -23.6 ps and better. The clock stage's timing repair
works on such paths.

The clock stage (cts-11, 35 min) balanced the tree to 831.1 ps at the FFT
input's ``pair_bus`` registers (cts-10: 814.9 ps), the partitions adding
231.0 ps inside and delayed by 236 to 428 ps to meet it. Its setup repair
ended with ``u_cfg_decoder/clear_ok`` the worst endpoint, within the 20 ps
margin; after hold repair (43,167, 7,389 and 76 endpoints under the hold
margin at the starts of its three passes) it read setup -36.7 ps (TNS
-142.9 ps) and hold +10.7 ps with placement parasitics (cts-10: -25.8 ps,
-142.4 ps and -21.5 ps). A probe of ``4_cts.odb`` in a session of its own,
which read the functional SDC with the tree marked built but without the
clock stage's partition latencies, read much worse setup on the feed
registers to the partitions; it does not time the partitions as the flow
does, and its figures are not used. The global route (route-10) has no
overflow (M2 at 16.63% of its capacity, 1,654,006 um). The detailed route
on 12 threads was clean after five passes (41,414, 5,228, 3,804, 114 and 0
router markers) in 1 h 38 min, 32.1 GB at peak (route-9: six passes in
2 h 47 min).

.. list-table:: route-10 in the ECO stage (flow's extraction, 5% OCV)
   :header-rows: 1

   * - Step
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - routed
     - -104.9 ps (39)
     - -31.1 ps (8)
     - -27.9 ps (9)
     - -59.9 ps (94)
   * - after 117 clock chain swaps
     - -104.9 ps (30)
     - -16.8 ps (6)
     - -28.7 ps (5)
     - -60.8 ps (58)
   * - after 77 setup swaps
     - -34.7 ps (3)
     - -16.8 ps
     - -28.7 ps
     - -60.8 ps
   * - after 12 launch clock swaps
     - +5.2 ps (0)
     - -16.8 ps
     - -28.7 ps
     - -60.8 ps (52)
   * - after 148 hold and 15 hold capture swaps, 7 slew swaps
     - +5.2 ps (0)
     - -1.3 ps (2)
     - -0.2 ps (1)
     - -41.6 ps (23)

Counts of endpoints under 0 ps are in brackets. The swaps total 376 (SLVT
share 10.8%). Setup at SS is met after the swaps, where route-9 had the
decoder's port paths 41.1 ps short. The shift-mode list holds 219 endpoint
corners under 5 ps. The insertion step made 4 driver clones, moved no input
buffer and sized no cell, and read hold -2.4 ps at SS, -0.8 ps at TT and
-41.6 ps at FF before its delay cells.

final-10: route-10 finished, sign-off in part
---------------------------------------------

The insertion step went on to 83 delay cells for hold and 14 at 11 groups
of scan enable pins; its incremental detailed route stopped once with
DRT-1231, routed again and ended with 0 router markers. Its own timing,
with the extracted parasitics of route-10 and the new nets' estimates,
read setup +5.2 ps at SS and hold +5.7 ps at SS, +7.7 ps at TT and
+3.0 ps at FF. The final stage wrote the GDS (final-10), and ``make
views-ofe_top`` and ``make handoff`` wrote the top's LEF, its Liberty per
corner and both levels' hand-off SDC on it.

``signoff run signoff/ofe_top.toml --only slack,clocks,electrical -j 8`` on
final-10: electrical PASS (13 of 13), clocks PASS (10 of 10), slack FAIL
(31 of 36 passed):

- setup -57.1 ps at SS in the functional mode on 19 endpoints, every one
  from ``g_ring[2].u_ring/serial_bank[0]`` to the ring's ``read_iq``
  registers;
- hold -15.9 ps at SS, functional and shift mode, from
  ``g_ring[3].u_ring/write_last`` to the scan input of ``_4781_``;
- hold -12.8 ps at FF from ``g_ring[5]``'s ``slot_tag[5].tag[0]`` to
  ``u_fft_input/pair_bus[132]`` (2 endpoints).

The setup paths' launch clock passes the balance chain ``clkbal_3008`` to
``clkbal_3017`` and ``clkbal_4947`` (BUFx2 RVT) and then
``clkbuf_leaf_37_core_clock_clone``, the BUFx24 clone that the insertion
step made for one far pin of ``clknet_leaf_37_core_clock`` (72.1 ps of
slew). The clone sat at that far pin, so its input wire, which the step's
session had no parasitics for, put 20.6 fF on ``clkbal_4947``: 169.5 ps of
slew and 80 ps of delay there, and 80.7 ps in the clone, about 100 ps more
launch latency than the step read. Whether the two hold misses come from
the same clone was not traced. The step now takes a clone from its driver
towards the far pins only as far as the input net's own wire is long, so
that the input net's wire at most doubles (``flow/scripts/top_eco_insert.tcl``).
The rest of the top's sign-off, flat timing and the project's checks did
not run on final-10, and its build was lost with its machine.

final-11: the rebuild on a new machine
--------------------------------------

The machine's build folder was empty again. ``make NUM_CORES=12
views-ofe_antenna`` at commit 476e74c rebuilt the partition in 44 min with
the same single ECO hold buffer as eco-4, and ``make NUM_CORES=3
signoff-ofe_antenna`` read SIGNOFF PASS with 27 checks, setup +15.4 ps and
hold +6.3 ps (31 min). Its mutant check caught 26 of 30 mutants and 18 of
20 in control, against 85% and 70%; the survivors are listed in
tb/pending.

``make NUM_CORES=12 final-ofe_top`` then laid the top out from synthesis.
Every stage up to the route repeats the runs before it figure for figure:
placement (``make report-ofe_top``) setup -65.9 ps, TNS -834.1 ps and hold
-18.1 ps as place-15; the clock stage balanced to 831.1 ps and ended at
setup -36.7 ps (TNS -142.9 ps) and hold +10.7 ps as cts-11; the detailed
route read 41,414, 5,228, 3,804, 114 and 0 router markers as route-10, in
1 h 38 min. The ECO stage's extraction and swaps read as on route-10 (376
swaps; setup -104.9 to +5.2 ps at SS, hold -59.9 to -41.6 ps at FF). Its
insertion step made 4 driver clones, on ``clknet_leaf_37_core_clock``,
ring 7's sample clock, a scan enable buffer's net and the FFT input's tag
clock, placed by the rule of commit 476e74c: ``clkbuf_leaf_37_core_clock``'s
0.6 um from its driver (of 93.4 um to its one far pin), ring 7's 11.8 of
53.0 um, the scan enable buffer's 3.9 of 3.9 um and the tag clock's 63.6
of 66.0 um. It then sized one buffer on ring 2's ``read_iq[28]`` path
(BUFx2 to BUFx12f, after the leaf clone's derate) and added 83 delay cells
for hold and 14 at 11 groups of scan enable pins, the counts of final-10.
Its own timing read setup +5.2 ps at SS and hold +5.7 ps at SS, +7.7 ps at
TT and +3.0 ps at FF, as final-10's step did; four of the decoder's
endpoints and ``u_fft_input/pair_bus[132]`` stayed up to 2.0 ps short of
the 5 ps margin for want of a pin with 17 ps of setup slack. The step's
incremental route stopped once with DRT-1231 at a scan enable pin of ring
1, as on final-10, and then ended clean (11, 11 and 0 router markers). The
final stage wrote the GDS. The flow's routed report read setup -10.3 ps at
SS (``u_cfg_decoder/layout_ok`` from ``cfg_data[7]``) and hold -12.8 ps at
FF (``u_fft_input/pair_bus[132]``), and ``make signoff`` from a clean
checkout of commit 38da9c7, which builds this layout, failed on slack
(setup -9.8 ps at SS on 3 endpoints, hold -12.8 ps at FF in both modes)
and on the record (wire length 1.3562e+06 um against final-9's
1.3169e+06 um).

final-12: the touch-up
----------------------

The machine's build was empty again. ``make NUM_CORES=12 views-ofe_antenna``
and ``make NUM_CORES=12 route-ofe_top`` at commit b4c785a rebuilt the
partition (eco-4 again; ``make NUM_CORES=3 signoff-ofe_antenna``: SIGNOFF
PASS, 27 checks, +15.4 / +6.3 ps, 25 min) and the top's synthesis,
placement, clock stage and route, each figure for figure as final-11's
(route: 41,414, 5,228, 3,804, 114 and 0 router markers). ``make
NUM_CORES=12 eco-ofe_top`` with the swap procedures moved to
``flow/scripts/top_eco_lib.tcl`` made the same 376 swaps (setup -104.9 to
+5.2 ps, hold -59.9 to -41.6 ps) and the same insertion (4 clones, 1
sized cell, 83 and 14 delay cells, own timing setup +5.2 ps and hold
+3.0 ps at FF; its route clean after one DRT-1231 retry), now with the
step's view of every endpoint within 30 ps of failing written beside it.
The 71 new cells whose planned places were read back from the step's list
and log lie 0 to 9.4 um from them after legalization.

The touch-up stage extracted that database as the final stage does and
compared the insertion step's view with it (``5_5_touch_compare.rpt``): of
5,573 endpoints that either side puts within 30 ps of failing, 5,317 read
within 2 ps of the estimate, 224 better, 20 between 2 and 5 ps worse and
12 more than 5 ps worse::

  routed - estimate  endpoint                          check  estimate  routed
   -16.57   u_cfg_decoder/layout_ok/D                  setup SS   6.00   -10.57
   -15.96   u_cfg_decoder/clear_ok/D                   setup SS   7.30    -8.66
   -15.78   u_fft_input/pair_bus[132]/D                hold FF    3.00   -12.78
   -15.24   u_cfg_decoder/commit_taken/D               setup SS   5.22   -10.02
   -11.39   u_fft_input/pair_bus[173]/D                setup SS  13.51     2.12
    -9.55   u_cfg_decoder/commit_ok/D                  setup SS  10.43     0.88

``pair_bus[132]``'s delay cell (``eco_hold111414``, at the register's D
pin) carried 15.7 ps at FF of its input net's old wire delay (17.2 fF),
about what the routed result lacks; the decoder's endpoints are port
paths from ``cfg_data``, each with several of the step's delay cells on
its shorter paths. Which part of each estimate is wrong was not traced
further.

Its first version held the hold of every path through a sped-up cell to
17 ps (the 5 ps margin and the shift mode's 12 ps offset at SS) at every
corner, and made 22 swaps: setup -2.2 ps at SS (``clear_ok``, from
``cfg_data[21]`` through the BUFx2 RVT input buffer ``input225`` and delay
cell ``eco_hold111401``, with 16.9 ps of hold through each), hold +1.1 ps
at FF. Sign-off's slack check on that database (``signoff run --only
slack -j 3`` with ``-D results``, 22 min) read setup -1.4 ps at SS
(``cfg_data[21]`` to ``clear_ok``, 1 of 56,115 endpoints) and hold
+1.06 ps, and flagged the two hold rows of the pending list, under which
nothing failed any more. The stage now takes each corner's own offset
(12.0 ps at SS, 7.6 at TT, 4.4 at FF), and made 21 swaps (9 for setup,
among them ``input225`` and the capture register of ``commit_taken``, 12
for hold, among them ``eco_hold111414`` from SLVT to RVT and the launching
register in ring 5): setup +0.2 ps at SS (``clear_ok``), hold +1.1 ps at
FF (``pair_bus[132]``), and in shift mode a least hold of +3.97 ps at SS
(``commit_taken``) and +1.06 ps at FF; the scan enable pins of FFT stage
5's delay line stay between +1.5 and +5.0 ps in shift mode, positive, out
of this mode's reach.

Sign-off's slack check on that database (``signoff run --only slack -j 6``
with ``-D results``, 22 min) passed, 36 of 36 items: setup +1.03 ps at SS
and hold +1.06 ps, the least over both modes and every corner. ``make
NUM_CORES=8 final-ofe_top`` then wrote final-12's GDS; the flow's routed
report reads setup +0.5 ps at SS (``clear_ok``) and hold +1.1 ps at FF
(``pair_bus[132]``). ``signoff run --only routing,record --record -j 4``
on final-12 passed routing and read a wire length of 1.3562e+06 um, as
final-11's, which it wrote to runs/signoff.csv.

final-12: whole sign-off, flat timing and hand-off
--------------------------------------------------

On the same build, at commit 373ad3d, every stage of both levels read up
to date, and these ran side by side (15 cores):

- ``signoff run signoff/ofe_top.toml -j 8 --record --out
  build/signoff/top_full``: SIGNOFF OPEN, 28 checks passed, size open
  (1.1104e+05 cells against 57,000, on the pending list), in 1 h 48 min.
  Slack 36 of 36: setup +1.03 ps at SS (``cfg_data[11]`` to
  ``u_cfg_decoder/clear_ok``), +94.8 ps at TT and +146.2 ps at FF; hold in
  the functional mode +6.4 ps at SS, +10.8 ps at TT and +1.06 ps at FF
  (``g_ring[5]``'s slot tag to ``u_fft_input/pair_bus[132]``), in shift
  mode +4.3 ps at SS and +2.4 ps at TT (``scan_en`` to FFT stage 5's delay
  line) and +1.06 ps at FF. Electrical 13 of 13 (slew 0.2974 ns at SS at
  ``g_ring[7].u_ring/place37119/A``), clocks 10 of 10 (clock slew 49.2 ps,
  port skew 29.6 ps at SS against 40.7 ps), IR drop 1.58% on VDD and
  1.74% on VSS at the phase table's macro, power 307.9 mW at TT (237.5 mW
  of SRAMs, 29.5 mW of clock), routing 0 violations and 1,356,198 um of
  wire, DRC on 607 of 3,034 windows, LVS, equivalence, gate simulation,
  mutants (28 of 30, 19 of 20 in control, the survivors of the pending
  list), coverage (99.42% and 99.01%) and the bench (21 of 21, 40.45 s of
  runs) pass. The record wrote 14 figures to runs/signoff.csv, among them
  24,518 um2 of cells and 135,411 timed endpoints.
- ``make NUM_CORES=2 checks-ofe_antenna`` and ``make NUM_CORES=4
  checks-rtl``: every check passed.
- ``make NUM_CORES=4 handoff``: ``make views-ofe_top`` wrote
  ``ofe_top.lef`` and the slow, fast and typical Liberty views, one corner
  a session (281 s), and both levels' functional and shift-mode SDC
  followed (211 s).
- ``make NUM_CORES=8 checks-ofe_top`` on the sign-off run: scan shift of
  24 chains (53,095 flops), Gray buses (56.6 ps of skew and 271.5 ps of
  delay at most at SS, 25.6 and 134.4 ps at FF), SLVT share (10.8%) and
  channels (6.02 um) pass; flat timing fails at both corners.

Flat timing at SS reads setup -14.6 ps (TNS -50.3 ps) on 6 endpoints, all
port paths: ``cfg_data`` to the decoder's ``clear_ok`` (-14.6 ps),
``commit_taken``, ``layout_ok``, ``commit_ok`` and ``word[23]``, and
``out_ready`` to ``u_out_fifo/select`` (-6.6 ps). Their budgets refer to
the register nearest the mean clock arrival, which the flat session takes
among the partitions' registers too. Hold at SS is +6.4 ps. At FF hold
reads -4.7 ps on 43 endpoints; of the 40 printed, 34 run from the top's
feed registers ``g_feed[6]`` and ``g_feed[7]`` into the schedulers of
partitions 6 and 7 (-4.7 to -0.3 ps), one from ``u_reset_ctrl`` to
partition 7's elastic buffer, and 5 are port paths (``cfg_data[17]`` to
``commit_ok``, -3.0 ps; ``out_ready`` to ``u_out_fifo/staged[0]``). The
worst, ``g_feed[7].u_to_partition/q[65]`` to
``u_antenna7/u_scheduler/cp_last_normal[1][5]``, read with
``report_checks -format full_clock_expanded`` in the same flat session::

  launch clock at the register      433.5 ps
  data at the partition's D pin     526.1 ps
  capture clock at the partition's pin  386.0 ps (clkbal_4715, BUFx2, 23.2 ps of slew)
  capture clock at the register     522.1 ps (136.1 ps inside the partition)
  uncertainty 8.0, CRPR -4.3, library hold 4.9 ps: required 530.8 ps

The fast view is characterized with a sharp edge at ``core_clk``, and the
flat session gives the pin 23.2 ps of slew, which delays the partition's
tree; that this is the whole difference from sign-off with the views,
which met hold there, was not measured. The core_clk tree reads 741.3 to
892.7 ps at SS (skew 151.4 ps, latest FFT stage 5's delay line) and 429.9
to 608.5 ps at FF (skew 178.6 ps, latest ``u_fft_input/pair_bus[174]``),
against 600 and 100 ps. Lane clocks (at most 168.3 ps, skew 5.8 ps at
SS) and the path-delay bounds pass.

Commit 8204b35 changes comment lines of ``top_eco_insert.tcl`` and
``top_eco_touch.tcl`` only, which are inputs of the ECO and touch-up
stages, so ``make NUM_CORES=12 final-ofe_top`` ran the ECO, touch-up and
final stages again on route-10 (2 h 3 min, the insertion step's route
again clean after one DRT-1231 retry). The touch-up's comparison and swap
list came out byte for byte as before, and the final DEF (its header
aside), netlist and SDC are identical to final-12's as signed off. ``make
NUM_CORES=8 handoff`` then wrote the same LEF, Liberty views and
partition SDC; the top's two SDC files differ only in the order of the
SRAM derate lines.
