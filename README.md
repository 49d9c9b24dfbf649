# Garrya-OFE

Garrya-OFE is the uplink OFDM demodulator front end of a 5G radio unit for
eight antennas, in ASAP7 at 1228.8 MHz. Each antenna arrives on its own
recovered lane clock. The block brings the eight streams into one core clock
through elastic buffers and deskew, strips the cyclic prefixes, removes the
half-subcarrier shift and per-symbol phase, and transforms every symbol in
one shared pipelined FFT of 1,024, 2,048 or 4,096 points. It is a
hierarchical block: the partition `ofe_antenna`, placed eight times, and the
top `ofe_top` with 44 SRAM macros.

![ofe_antenna after routing](runs/ofe_antenna_routed.png)

The picture is the partition of the current RTL (run eco-4). The top after
placement, with the partitions along the south edge, the ring macros behind
them and the FFT macros in the north band, is in
[runs/ofe_top_placed.png](runs/ofe_top_placed.png) (run place-14, on the
current RTL), and after detailed routing in
[runs/ofe_top_routed.png](runs/ofe_top_routed.png) (run route-9, the
current RTL before its ECO stage, drawn by the script of `make
image-routed-ofe_top` from the routed database).

The RTL changed after freeze at commit e7e9a2a in three steps, each of
which mends the frame alignment (doc/interface.rst, Configuration packets
and Alignment):

- Commit 1125ba1: the deskew window closes as soon as any antenna has
  held its marker for the skew tolerance, and after every frame start the
  participants' latency is trimmed back in symbol 0's cyclic prefix.
- Commit f624756: a commit is rejected with flag 6 when the prefix of
  symbol 0 is too short for the trim (one carrier: 2 x (`DESKEW_DEPTH` -
  6) + 8 samples, 92 at the default depth; two carriers: `DESKEW_DEPTH` -
  2 each, 46), and the symbol controller opens no window in the 4 cycles
  from a frame start.
- Commit d70221e: each
  partition's deskew reports `align_full` when it holds its marker with
  `DESKEW_DEPTH` - 4 entries, and once an aligned participant does, the
  frame start stops waiting for a rejoining antenna that is not ready yet,
  which is left out with flag 5. Before it, an antenna taken about 3 lane
  cycles beyond the tolerance at a rejoin could leave the earliest aligned
  antenna with 47 entries, which then overflowed when other antennas
  rejoined at the next frame start. It adds one output to the partition
  (`align_full`, placed by the `align_*` line of the partition's pin order
  file) and one bit to each antenna's feed register at the top.

The alignment bench (`scripts/align_sim.py`, 41 runs at `DESKEW_DEPTH` 16
and 48) passes on the current RTL with no listed miss. Its runs of each
fault fail on the RTL before the mend: 9 before 1125ba1, 16 before f624756,
and 6 before d70221e (`late_lanes_seed3`,
`late_rejoin_wide_beyond` and `late_rejoin_wide_pair` at both depths, run
with `--rtl` on the RTL of commit 06defb9). The bench's align run gained
three short frames in which lanes 4 and 5 come back one lane cycle beyond
the tolerance behind a deep lane 0 and are left out.

The partition `ofe_antenna` was laid out again on the current RTL (eco-4,
`make NUM_CORES=12 views-ofe_antenna` in an empty build, scripts of commit
4574efb up to the route and the ECO stage of commits 166ecf5 and 895c987,
runs/ofe_antenna_eco_4.rst). Its whole sign-off run with `--record`
(`signoff run signoff/ofe_antenna.toml -j 4 --record`) read SIGNOFF PASS
with 26 checks passed, setup +15.4 ps and hold +6.3 ps, and the project's
checks of the partition (`make checks-ofe_antenna`) pass. Its ECO stage is
new: the head of scan_in[0]'s chain now lies 122 um from the port, where
the earlier in-place swap of the port buffer for a hold buffer left the
net open, so the stage puts a hold buffer before each shift-mode endpoint
short of 3 ps among the routed cells and routes the touched nets
incrementally. The swap of eco-2 and eco-3 is no longer in the flow; it
stays in `flow/retired/eco_port_swap.tcl`, outside the build and CI, and
runs as `flow/scripts/eco.tcl` at commit 06defb9. Before, the partition
of commits 1125ba1 to f624756 was signed off on eco-3 (SIGNOFF PASS, 26
checks, setup +12.3 ps, hold +3.6 ps, runs/ofe_antenna_eco_3.rst).

The top of the current RTL is routed but has no final layout yet. `make NUM_CORES=11
final-ofe_top` was started on it and on eco-4's views in this machine's
build (run place-14, scripts of commit 895c987): its plan keeps the die at
735.0 x 409.0 um with the taller partitions, and its placement (58 min on
11 threads) reads setup -24.4 ps (TNS -69.8 ps) and hold -17.9 ps at SS
with ideal clocks and a global route without overflow (M2 at 12.5% of its
capacity; `make report-ofe_top`), against place-12's -45.3 ps. The same
make run, resumed with 13 threads, built the clock tree (cts-10, 43 min),
balanced to 814.9 ps at FFT stage 10's multiplier registers, and after
hold repair with about 9,900 buffers read setup -25.8 ps (TNS -142.4 ps)
and hold -21.5 ps with placement parasitics. It routed (route-9) without
global-route overflow and in detail clean after six passes (41,617 router
markers after the first, 0 after the sixth) in 2 h 47 min, against
route-8's ten passes in 3 h 43 min. Extracted in the ECO stage, it reads
setup -92.4 ps at SS on 39 endpoints and hold -25.4 ps at SS, -36.2 ps at
TT and -66.8 ps at FF (1,148 endpoints). The stage's 853 threshold-voltage
swaps (SLVT share 10.7%) leave setup -41.1 ps on 4 endpoints and hold
-30.0 ps at FF on 24 (the FFT input's `pair_bus` registers among them),
+0.9 ps at SS and +5.0 ps at TT. Three of the setup endpoints are the
configuration decoder's `commit_taken`, `commit_ok` and `clear_ok`, reached
from `cfg_data`: the decoder is clocked at 646.6 ps, while the port budget
refers to the register nearest the mean clock arrival, clocked at
775.0 ps, so the ports' paths lose 128 ps against the budget (111 ps on
route-8, where the swaps left -13.9 ps). The stage's insertion step (driver
clones, delay cells and their incremental route) was running when this
README was written, and the final stage, sign-off, hand-off views and flat
timing have not run on this layout. Neither the swaps nor the insertion
step move the decoder's clock, so the ports' setup is expected to stay open
on route-9 until the clock stage balances the decoder to the budget's
reference register. A top build on f624756's RTL (run place-13)
was stopped in its clock stage when the machine was replaced, and nothing
of it was kept. The figures that follow in this paragraph are of the
layout of commit 1125ba1's RTL, which was routed but never signed off. Its rebuild from
synthesis on eco-3's views (`make final-ofe_top` in this machine's build,
scripts of commit ff7ef74) counts 110,592 cells at synthesis (110,410
before, the trim's logic adds 182). Its placement reads setup -45.3 ps (TNS
-566.5 ps) at SS with ideal clocks and a global route without overflow
(place-12, `make report-ofe_top`); its clock stage balanced the tree to
828.2 ps at the FFT input's registers (777.0 ps on route-7) and ended at
setup -20.3 ps and hold -38.6 ps after repair (cts-9, placement
parasitics, against route-7's -3.2 and +1.4 ps). The route stage (route-8,
12 threads) routed globally without overflow and in detail clean after ten
passes (44,847 router markers after the first, 0 after the tenth) in 3 h
43 min, more than twice route-7's 1 h 36 min. With the flow's extraction it
read setup -93.4 ps at SS on 45 endpoints (TNS -1.46 ns) and hold -42.0 ps
at SS, -23.5 ps at TT and -17.1 ps at FF. The worst setup paths end at FFT
stage 6's written flags and start at the stage's delay-line registers,
whose gated clock arrives 154 ps after the capture's (883.6 against
729.3 ps): the balance chain of BUFx2 cells before the delay line's
segment gate and its three buffer levels came out slower when routed than
the clock stage estimated. The ECO stage's threshold-voltage swaps (340,
SLVT share 11.9%) took this to setup -13.9 ps on 2 endpoints and hold
-27.4 ps at SS, -15.4 ps at TT and -9.8 ps at FF, one endpoint each (the
configuration decoder's `clear_ok` from `cfg_data`), in the flow's timing.
The two setup endpoints are the decoder's `commit_ok` and `commit_taken`,
reached from `cfg_data` ports whose budget refers to a ring register
clocked at 829.1 ps, while these registers are clocked at 717.9 ps; the
swaps cannot move that, since the balance chain above them is RVT already.
Its insertion step, which adds the delay cells for such port paths, then
stopped on a fault of its own script (a Tcl domain error on an arrival that
no path reaches); commit 12072d8 mends it, and the ECO stage was run again
from its start: the same 340 swaps, then 3 driver clones and 13 delay
cells, after which the flow's timing read setup -13.7 ps and hold -3.9 ps
at SS (the decoder's `layout_ok` and `commit_ok` short of their hold
targets), +2.2 ps at TT and +3.7 ps at FF. Its incremental detailed route
then stopped in its first pass with DRT-1231 (no access point at the scan
enable pin of `g_ring[0].u_ring/pack_low[111]`), after 78 min of the
stage, so the ECO stage has no result on route-8 yet. Two of the clones
sit on scan_en buffer nets whose far pins read 322.8 and 332.7 ps of slew;
whether the stop comes from them is not traced. Since commit 4fa1ab0 the step
gives each new cell a free site on either side, and after a DRT-1231 stop
it destroys the wires of every net on the named pin's cell and routes
again, at most four times; route-9's ECO stage is the first to run it. Every top-level sign-off figure below, final-9 and earlier,
is of the RTL before commit 1125ba1 (frozen at e7e9a2a): the current top
RTL has no final layout, no sign-off run, no hand-off views (`make
views-ofe_top`, `make handoff`) and no flat timing yet, and the top is not
signed off. The ECO scripts of final-9 run in the top's eco stage as
before.

Before the change, the partition was signed off on eco-2 (the route-3
layout with a hold buffer swapped in at the head of scan_in[0]'s chain,
commit babd3c0, runs/ofe_antenna_eco_2.rst): SIGNOFF PASS with 26 checks
passed, setup +15.9 ps and hold +2.9 ps.

The top's last layout, of the RTL before the change, is final-9, made by
`make NUM_CORES=12 final-ofe_top` at commit 39992fa in the clean clone's build of final-7 and
final-8 (runs/ofe_top_eco.rst, top-eco-6): every stage up to the route was
kept (route-7), and the ECO stage ran its threshold-voltage swaps
(top-eco-3, 258 swaps, SLVT share 11.3%), then its shift-mode list and its
insertion step: 5 driver clones for the far pins behind the clock-slew and
slew misses, one input buffer moved 63.8 um to its port (`cfg_data[1]`) and
17 delay cells for hold in both modes, each at the input nearest its
endpoint that has the setup slack for it, and each timed with the wire
delay that its input lost when it went in. Before its detailed route the
step takes the clock tree's non-default rules off the routed nets; the
route went to 0 markers in four passes (44 minutes), and the final stage
wrote the GDS.

The top's sign-off run on final-9 (`make NUM_CORES=10 signoff-ofe_top` in
the same build, at 39992fa) passed 27 checks, DRC, LVS, equivalence, rtl,
gate-level simulation, mutants, coverage, crossings, power, grid, IR drop
(1.57% on VDD, 1.90% on VSS), electrical (slew 0.3105 ns at SS at most),
clocks (clock slew 49.9 ps at TT), macros and routing among them, and
ended in SIGNOFF FAIL (failed: slack; open: size). Its timing met every item: setup +2.8 ps at SS (`cfg_data[29]` to the
configuration decoder's `commit_ok`), hold +5.1 ps at SS, +6.5 ps at TT and
+1.8 ps at FF, in the functional and the shift mode alike (final-8: setup
-2.3 ps on 2 endpoints, shift-mode hold -10.2 ps at SS on 3). The slack
check still failed, on its two pending rows alone, under which nothing
failed any more; with the rows taken out of tb/pending (commit c4c71f4),
`signoff run --only slack` on the same layout, in a clone of that commit
whose build folder is the same build, read PASS slack with 36 of 36
items. A whole run at commit b7664d2 on the same layout, from a clone of
that commit whose build folder is the same build (`signoff run
signoff/ofe_top.toml -j 8`), then read SIGNOFF OPEN with 28 checks passed
and size the one open item. Size stays open (110,410 cells against
57,000), so the top is not signed off. Six synthesis trials of other
mappings and of the shift registers' storage (runs/ofe_top_size.rst)
reached 93,473 cells at best, and the five twiddle multipliers alone are
41,985, so the ceiling would take an FFT with fewer general multipliers,
which changes the plan's bit-exact FFT; none of the trials was taken into
the design. The clones
lay outside the workspace with no lock folder beside them, so their
sign-off runs had no lock to compare (lock not applicable); CI compares
the same files with `signoff lock` at every landing.

The project's checks of final-9 (`make checks-ofe_top` in the same build):
scan shift through all 24 chains (53,020 flops), the Gray buses at SS and
FF, the SLVT share (11.4%) and the channels (6.02 um) pass. Flat timing of
both levels, which joins the top's and the partitions' parasitics of the
nets across the partitions' pins, reads setup -20.3 ps at SS (TNS
-215.6 ps on 20 endpoints) and hold +5.1 ps at SS and +1.8 ps at FF, and
core_clk at 674.7 to 815.4 ps at SS (140.7 ps of skew) and 403.4 to
510.5 ps at FF (107.1 ps), so it fails on setup and the core_clk tree. On
the partitions' outputs it runs about 18 ps later than sign-off, whose
partition views were characterized with a sharp clock edge
(runs/ofe_top_views_slew.rst). Of its 20 setup endpoints, 12 are port
paths from `cfg_data` and `out_ready`: their budgets refer to the register
nearest the mean clock arrival, which with the partitions' 27,624
registers in it lies 24.3 ps later than the top's own, while sign-off
leaves the partitions out. The other 8 are the rings' `pack_high` clock
gate enables fed from partition outputs (-12.4 to -0.5 ps). The core_clk
tree is balanced to its latest natural sinks, the FFT's widest gated
groups (777.0 ps at the clock stage behind seven levels of BUFx24), and
the partitions are padded by 188 to 380 ps to meet them. Both need a
rebuilt tree and views characterized with the feed's clock slew, not an
ECO on the routed database (runs/ofe_top_flat_9.rst). A trial of the ECO
stage that times the partitions' outputs 10% late instead of 5% (top-eco-7,
runs/ofe_top_eco.rst, script change not committed) repaired the ring
enables: sign-off's timing read setup +5.3 ps at SS and the same hold, and
flat timing setup -11.9 ps on 7 port paths alone. Its whole sign-off run
had not finished when this was written, so the layout stays final-9.

The configuration decoder's registers have a window of only 4 to 14 ps
between functional setup and shift-mode hold (route-7 with top-eco-3's
swaps, in the ECO stage's timing): its 33 input pins are
spread over 88 um of the north edge, and each of `commit_ok`, `clear_ok`
and `layout_ok` is reached in a few gates from twenty or more of them.
final-9 meets both with one delay cell at or next to each register, where
final-8's cells at the ports' buffers had slowed the other registers'
paths. A trial with those pins about 1 um apart above the decoder, in the
frozen order, rebuilt the top from its floorplan (cts-8, runs/runs.rst):
the clock tree's latest sinks, registers of the FFT input, came at
916.3 ps instead of 777.0 ps (not traced further), and the clock stage
ended at setup -41.9 ps and hold -8.3 ps against route-7's -3.2 and
+1.4 ps, so the trial was stopped there and the pin order file is
unchanged.

final-8 (commit b528480, the insertion step with its cells at the ports'
buffers) was the layout before: SIGNOFF OPEN with 27 checks passed in its
second run, setup -2.3 ps at SS on 2 endpoints through two of the step's
delay cells, whose own timing had read 14.4 and 5.8 ps there, and
shift-mode hold -10.2 ps at SS on 3 configuration port paths.

final-7 (commit c133d69, the clone's `make signoff`, top-eco-3's swaps
only) was the one before it: SIGNOFF OPEN with 25 checks passed, setup
-1.4 ps, functional hold -0.7 ps at TT and -4.0 ps at FF, shift-mode hold
-11.9 / -8.3 / -8.3 ps, 9 pins over the slew limit at FF and clock slew
73.2 ps. Two earlier tries of the insertion step (top-eco-4 and
top-eco-4b, runs/ofe_top_eco.rst) kept the tree's rules on the routed nets,
and their detailed routes did not converge.

final-4 (route-6 of the scripts of commit fd5c777 on the signed-off
partition, runs/ofe_top_final_4.rst) was the last top layout before the
ECO stage, with a whole sign-off run: SIGNOFF FAIL with 24 checks passed,
and size, slack, clocks and electrical open. final-3 (commit 9677463,
runs/ofe_top_signoff_3.rst) was the one before it.

Earlier top runs are in runs/: final-1, the first whole sign-off run
(runs/ofe_top_signoff_1.rst), and final-2 (runs/ofe_top_route_2.rst).

RTL freeze is declared at commit e7e9a2a, with the outlines 735.0 x 409.0 um
(top, 1.80 to 1) and 77.976 x 76.41 um (partition) and the pin order of
`flow/pins`. The alignment changes raised the partition's synthesized area, so its
plan, which places the synthesized cells and scan flops at 52%, takes more
rows: five more with commit 1125ba1 (19,658 cells against 19,134; 77.976 x
77.76 um on eco-3, at 57.1% after routing against the 58% target), and one
more with d70221e, whose `align_full` register and port make the outline
77.976 x 78.03 um (51.9% planned). The floorplan check holds both levels
to 735.0 x 409.0 um and 77.976 x 78.03 um.

## Targets and results

Run names are those of [runs/runs.rst](runs/runs.rst), which gives the
commit of each. Top-level layout rows are of the RTL before commit 1125ba1
(final-9 and earlier) except those of place-12, cts-9 and route-8, on
1125ba1's RTL, and those of place-14, cts-10 and route-9, the only top
figures of the current RTL. The partition
rows are of eco-4, on the current RTL. Top-level timing rests on the fake SRAMs' typical-only views
and is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight 4,096-point symbols | at most 32,800 core cycles | 32,768 | bench at d5fb7ec | met |
| Bench on RTL | every run passes | 21 of 21 items | sign-off function checks at d70221e | met |
| Bench run time | under 40 s in Verilator | 68 s of runs (bench item 104 s) at d70221e beside the partition's flow on 12 threads; 75 s (bench item 52 s) at 05f68b5 beside place and route; 45 s in all (whole sign-off run at b7664d2 on final-9, beside synthesis trials), 42 s (sign-off run on final-9, beside the project's checks), 48 s (second sign-off run on final-8), 54 s (first sign-off run on final-8, beside a placement run), 42.9 s (sign-off on final-7), 42.8 s (sign-off on final-6), 49 s in a bench-only run on an idle machine; 37.2 s (sign-off on final-4) | sign-off bench runs at d70221e and 05f68b5, sign-off runs on final-9 | open: 68 s in the last run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 caught, 19 of 20 in control (1 equivalent); both items pass | sign-off mutant check at d70221e | met, survivors listed in tb/pending |
| Coverage | 90% of lines and branches | 99.42% of lines, 99.01% of branches | sign-off coverage check at d70221e | met |
| Alignment after a missed frame start, `DESKEW_DEPTH` 16 and 48 | an antenna within the tolerance is taken again, one beyond it is left out without harm to the others | 41 of 41 runs pass, no listed miss; on 06defb9's RTL 6 of the late rejoin and late lanes runs fail (`late_lanes_seed3`, `late_rejoin_wide_beyond`, `late_rejoin_wide_pair`, both depths) | alignment bench at d70221e | met on RTL |
| Partition size (planned 24,000) | locked ceiling 48,000 | 19,746 cells at synthesis (19,658 on eco-3, 19,134 before the alignment changes) | eco-4 | met |
| Top size (planned 38,000) | at most 57,000 cells | 111,040 cells at synthesis of the current RTL (place-14), 110,592 at synthesis of 1125ba1's RTL, 110,410 before it, buffers and ties aside; synthesis trials size-1 to size-6 from 93,473 to 135,180, none taken in (runs/ofe_top_size.rst) | signoff run --only size on place-14's synthesis and at ff7ef74, sign-off on final-3, final-4 and final-6 to final-9 | open, in tb/pending |
| Partition setup, routed, SS, 5% OCV, both modes | 0 ps | +15.4 ps (sign-off; eco-3 +12.3 ps) | eco-4 | met |
| Partition hold, routed, every corner, both modes | 0 ps | +6.3 ps (sign-off; eco-3 +3.6 ps) | eco-4 | met |
| Top setup at placement, SS, 5% OCV | -41 ps (5% of the period) | -24.4 ps, TNS -0.07 ns (current RTL); place-9: -31.1 ps, TNS -0.15 ns | place-14, place-9 | met |
| Top after the clock tree | setup and hold met | setup -41.2 ps, hold -134.6 ps after 7,459 hold buffers (2,969 endpoints under 0) | cts-2 | open |
| Top after the clock tree, with the test nets repaired | setup and hold met | setup -55.8 ps, hold -105.2 ps after 13,534 hold buffers in three passes | cts-3 | open |
| Top after the clock tree (own balance on M6 estimates, gate subtrees delayed whole) | setup and hold met | setup -20.9 ps (TNS -0.76 ns), hold -18.7 ps, placement parasitics | cts-5 | open |
| Top after the clock tree (latest gate fed from higher up, port hold on short branches) | setup and hold met | setup -3.2 ps (TNS -3.2 ps), hold +1.4 ps, placement parasitics; balance target 777.0 ps | cts-7 | open until routed |
| Top routed on 1125ba1's RTL, flow's extraction, SS, TT and FF | setup and hold met | routed: setup -93.4 ps (45 endpoints, TNS -1.46 ns), hold -42.0 / -23.5 / -17.1 ps; after the ECO stage's 340 swaps: setup -13.9 ps (2 endpoints), hold -27.4 / -15.4 / -9.8 ps (1 endpoint each, `cfg_data` to `u_cfg_decoder/clear_ok`); after its 3 clones and 13 delay cells, before their route: setup -13.7 ps, hold -3.9 / +2.2 / +3.7 ps; its incremental route stopped with DRT-1231 | route-8 | open |
| Top after the clock tree, current RTL | setup and hold met | setup -25.8 ps (TNS -0.14 ns), hold -21.5 ps after about 9,900 hold buffers, placement parasitics; balance target 814.9 ps | cts-10 | open until routed |
| Top routed on the current RTL, flow's extraction, SS, TT and FF | setup and hold met | routed clean (0 router markers after six passes): setup -92.4 ps (39 endpoints), hold -25.4 / -36.2 / -66.8 ps (1,148 endpoints at FF); after the ECO stage's 853 swaps: setup -41.1 ps (4 endpoints, `cfg_data` to `u_cfg_decoder/commit_taken`, the decoder clocked 128 ps before the port budget's reference register), hold +0.9 / +5.0 / -30.0 ps (24 endpoints at FF, `u_fft_input/pair_bus`); insertion step running at this README's commit | route-9 | open |
| Top after the ECO stage (threshold-voltage swaps, flow's extraction) | setup and hold met | setup -2.6 ps (1 endpoint), hold +1.9 ps at SS, +2.0 ps at TT, -3.2 ps at FF (1), from -76.0 ps and -28.0 ps (top-eco-2: -0.8 ps at TT, -10.3 ps at FF on 7) | top-eco-3 | open |
| Top routed, extracted, SS and FF, 5% OCV | setup and hold met | sign-off on final-9: setup +2.8 ps at SS (`cfg_data[29]` to `u_cfg_decoder/commit_ok`), hold +5.1 ps at SS, +6.5 ps at TT and +1.8 ps at FF in the functional and the shift mode; final-8: setup -2.3 ps at SS (2 endpoints, through the insertion step's delay cells), shift-mode hold -10.2 ps at SS (3) and -0.7 ps at TT (1); final-7: setup -1.4 ps (1), hold -0.7 ps at TT and -4.0 ps at FF, shift -11.9 / -8.3 / -8.3 ps; final-4: setup -76.0 ps (13), hold -27.4 / -21.8 / -28.0 ps (542 at FF) | final-9 (slack check: PASS, 36 of 36, with the pending rows out), final-8, final-7, final-4 | met |
| Flat timing of both levels (sta, both netlists and SPEF, nets across the partitions' pins joined) | setup and hold met | final-9: setup -20.3 ps at SS (TNS -215.6 ps, 20 endpoints: 12 port paths whose reference register lies 24.3 ps later in the flat session, 8 ring clock gate enables from partition outputs), hold +5.1 ps at SS and +1.8 ps at FF; partition outputs about 18 ps later than in the views (runs/ofe_top_views_slew.rst, runs/ofe_top_flat_9.rst); final-8: setup -25.4 ps (21 endpoints), hold +1.5 ps at FF; final-7: setup -25.4 ps, hold -12.9 ps at FF | final-9 | open, in tb/pending |
| Clock slew | 60 ps | 49.9 ps at TT (final-8 alike; final-7: 73.2 ps on 12 pins) | final-9 | met |
| Slew, capacitance, port buffers | within the Liberty limits | slew 0.3105 ns at SS and 0.2479 ns at FF at most against 0.32 ns; capacitance and port buffers met (final-7: 9 pins of one net at FF up to 0.3247 ns) | final-9 (as final-8) | met |
| Partition utilization | 58% | 56.8% routed (own check) | eco-4 | met |
| SLVT share | at most 28% of cells | 18.2% partition (eco-4), 11.4% top (own check; 11.3% in the ECO stage's count) | eco-4, final-9 | met |
| core_clk tree | 100 ps skew, 600 ps insertion, partitions included | flat, extracted: 674.7 to 815.4 ps (skew 140.7 ps) at SS and 403.4 to 510.5 ps (skew 107.1 ps) at FF; balanced to the FFT's widest gated groups, partitions padded by 188 to 380 ps (runs/ofe_top_flat_9.rst) | final-9 (as final-6 to final-8) | open, in tb/pending |
| core_clk tree inside the partition | part of the above | 214.0 to 255.1 ps, skew 41.1 ps (SS, routed) | eco-4 | part of the above |
| Lane clock trees | 80 ps skew, 600 ps insertion | flat, extracted, nets across the partitions' pins joined: at most 164.5 ps, skew 7.1 ps (SS); at most 94.2 ps, skew 5.0 ps (FF) | final-9 | met |
| Gray buses, SS and FF | 300 ps skew, 800 ps to first synchronizer | all 16 buses, flat: 46.2 ps skew and 250.2 ps delay at most at SS, 25.2 ps and 126.3 ps at FF | final-9 | met |
| Crossing latency | at most 6 core cycles | 3 core cycles (RTL simulation) | crossing_latency.sh | met on RTL |
| Static IR drop | 0.5% partition, 2.5% top | partition passes; top 1.57% on VDD (11.0 mV, at the phase table macro) and 1.90% on VSS (13.3 mV, at a clock buffer of the FFT input); final-3: 3.37% and 3.65% at the phase table | eco-4 (partition), final-9 (also final-6 to final-8) | met |
| DRC, LVS | clean | drc and lvs passed at both levels | partition sign-off on eco-4, make signoff-ofe_top at 39992fa (final-9) | met |
| Scan shift through every chain | every bit arrives | partition 2 chains, 3,785 flops; top 24 chains, 53,020 flops through the partitions | make checks-ofe_antenna on eco-4, make checks-ofe_top at 39992fa (final-9) | met |
| Channels between partitions | at most 10 um | 6.02 um | final-9 | met |
| Sign-off at every level | SIGNOFF PASS | partition: SIGNOFF PASS (26 checks) on eco-4 (current RTL), SIGNOFF PASS (26 checks) on eco-3 and eco-2 before it; top: no run on the current RTL; top on final-9: SIGNOFF OPEN with 28 checks passed and size open in the whole run at b7664d2 (the run at 39992fa read SIGNOFF FAIL with 27 passed, slack failing only on its two stale pending rows) | partition sign-off run on eco-4, sign-off runs at 39992fa and b7664d2 | partition met, top open (no layout of the current RTL; size) |

## Closed and open

Closed: the alignment mends of commits 1125ba1, f624756 and d70221e on
the RTL, with the alignment bench at `DESKEW_DEPTH` 16 and 48 (41 runs, no
listed miss) and the bench's new silence, resets and align frames; the
partition of the current RTL laid out and signed off (eco-4, SIGNOFF PASS,
26 checks), with a hold ECO on the routed database that inserts and routes
a hold buffer;
the hand-off targets for the top's LEF and Liberty per corner and for both
levels' constraints of both modes (run on the partition only); the
specification, interface and review table (doc/); the
reference model and its self-check; the full RTL of both levels with 44
macros behind wrappers and own SRAM models, frozen at commit e7e9a2a with
the outlines and pin order; the self-checking bench, bit-exact against the
model; coverage and mutants in CI; constraints for both levels in the func
and shift modes; the partition from RTL to GDS with scan, its clock trees,
a shift-mode hold repair, detailed routing and a hold ECO, signed off with
SIGNOFF PASS (eco-2, and again in the make signoff run); the top to GDS on
the signed-off partition, with an ECO stage on the routed database that
swaps threshold voltages and then clones drivers, moves an input buffer
and adds delay cells at the inputs nearest their endpoints, with an
incremental route that finishes clean (final-9); one `make signoff` from a
clean clone that rebuilt both levels to GDS and ran both sign-off runs and
the project's checks (final-7), and the ECO and final stages and the top's
sign-off run again on that build (final-8, final-9), in which setup and
hold in both modes at every corner (slack, with its pending rows out),
DRC, LVS, equivalence, rtl, gate-level simulation, crossings, power, grid,
IR drop, macros, routing, clocks and electrical pass at the top; the
project's own checks of the partition, of the RTL (four-state reset
simulation and crossing latency) and of the top (scan shift through all 24
chains, Gray buses at SS and FF, SLVT share and channels pass; flat timing
runs and fails on setup and the core_clk tree).

Open: the top's layout and sign-off on the current RTL, which is routed
clean (route-9) but whose ECO stage's swaps leave setup -41.1 ps on the
configuration decoder's port paths and hold -30.0 ps at FF in the flow's
timing, and whose insertion step, final stage, sign-off, hand-off views
(`make views-ofe_top`, `make handoff`) and flat timing have not finished
or run; the top's cell count (111,040
at synthesis against 57,000), the one item that kept the last top layout's
sign-off open (SIGNOFF OPEN, 28 passed, in the whole run at b7664d2 on
final-9), which no mapping or storage change tried reaches
(runs/ofe_top_size.rst); the core_clk tree's insertion (815 ps flat at SS
against 600 ps on final-9) and skew (141 ps at SS against 100 ps), which
needs a rebuilt tree (runs/ofe_top_flat_9.rst); flat timing's setup
(-20.3 ps at SS on final-9), partly from the partition views' sharp clock
edge, which the slow view now replaces by the feed's 60 ps
(runs/ofe_top_views_slew.rst) but no top run has used yet; the bench's run
time (68 s of runs in the last run against 40 s); the shortened 30 kHz
subframe of the align run. The hand-off SDC of the functional mode that the
flow writes (`6_final.sdc`) and the one that `make handoff` writes may name
different reference registers of equal arrival. The top's setup (+2.8 ps on
final-9) and the decoder's hold in the shift mode were met with little
room: a configuration register at the decoder's inputs would widen their
window, at the cost of a rebuilt top.
The pending list is [tb/pending](tb/pending).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 with numpy for the model and the case
generator.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the design, bench,
coverage and mutant checks of the top on the RTL, the alignment bench
(`scripts/align_sim.py`, at `DESKEW_DEPTH` 16 and 48), the flow of `ofe_antenna`
through global placement with its early sign-off check and the floorplan
check, and the top's synthesis with its early sign-off check. It stops at
the first failure.

## Building

| Command | Result |
|---|---|
| `make place-ofe_antenna`, `make place-ofe_top` | each level through placement |
| `make final-ofe_antenna` | the partition to GDS, with its hold ECO on the routed database |
| `make views-ofe_antenna` | the partition's routed views, one corner a session |
| `make cts-ofe_top`, `make route-ofe_top`, `make eco-ofe_top`, `make final-ofe_top` | the top's back end on the routed views (`TOP_VIEWS=placed` builds the top on the placed views; `TOP_ECO_INSERT=0` leaves the ECO stage at its threshold-voltage swaps, without the insertion step) |
| `make views-ofe_top` | the top's routed views, `ofe_top.lef` and `ofe_top_slow.lib`, `ofe_top_fast.lib` and `ofe_top_typ.lib`, one corner a session, with the partitions as macros on the views that the top was built with |
| `make handoff` | both levels' views, then each level's constraints of both modes, read on its routed database and parasitics and written out as `<level>.func.sdc` and `<level>.shift.sdc` with every port budget's reference register named |
| `make checks-ofe_antenna`, `make checks-rtl`, `make checks-ofe_top` | the project's own checks (`TOP_RUN` and `ANTENNA_RUN` name the sign-off runs that flat timing reads) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and the checks; it fails at the end if any failed |

A stage runs again when the content of its inputs or of an earlier stage's
results changes. Make `build/` a link to a folder outside the checkout to
keep results between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; `ofe_pkg.sv` holds `DESKEW_DEPTH` |
| macros/ | own simulation models of the five fake SRAM types |
| model/ | reference model and its self-check |
| tb/, tests/cases/ | top-level bench and its generated cases (`scripts/gen_cases.py`) |
| tests/unit/ | unit benches of the FFT, antenna, control, ring and crossing, and the four-state bench |
| constraints/ | SDC per level and mode, and the flat top's crossing bounds |
| flow/ | ORFS configurations, hooks, back-end rules and pin orders; flow/retired/ holds ECO scripts that the current layouts no longer use, outside the build |
| scripts/ | CI, case and table generators, and the project's own checks |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| runs/ | table of runs, run records and layout pictures |
