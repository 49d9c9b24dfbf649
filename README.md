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
[runs/ofe_top_placed.png](runs/ofe_top_placed.png) (run place-15, on the
current RTL), and after detailed routing in
[runs/ofe_top_routed.png](runs/ofe_top_routed.png) (run final-12, the
current RTL, drawn by the script of `make image-routed-ofe_top` from its
final database).

## State

Each figure below names its run; [runs/runs.rst](runs/runs.rst) gives the
commit of each.

The RTL carries four mends of the frame alignment, made after the RTL
freeze at commit e7e9a2a (doc/interface.rst, Configuration packets and
Alignment):

- Commit 1125ba1: the deskew window closes as soon as any antenna has held
  its marker for the skew tolerance, and after every frame start the
  participants' latency is trimmed back in symbol 0's cyclic prefix.
- Commit f624756: a commit is rejected with flag 6 when the prefix of
  symbol 0 is too short for the trim (one carrier: 2 x (`DESKEW_DEPTH` -
  6) + 8 samples, 92 at the default depth; two carriers: `DESKEW_DEPTH` -
  2 each, 46), and the symbol controller opens no window in the 4 cycles
  from a frame start.
- Commit d70221e: each partition's deskew reports `align_full` when it
  holds its marker with `DESKEW_DEPTH` - 4 entries, and once an aligned
  participant does, the frame start stops waiting for a rejoining antenna
  that is not ready yet, which is left out with flag 5. It adds one output
  to the partition (placed by the `align_*` line of the partition's pin
  order file) and one bit to each antenna's feed register at the top.

The alignment bench (`scripts/align_sim.py`, 41 runs at `DESKEW_DEPTH` 16
and 48) passes on this RTL with no listed miss. Its runs of each fault fail
on the RTL before the mend: 9 before 1125ba1, 16 before f624756, and 6
before d70221e (`late_lanes_seed3`, `late_rejoin_wide_beyond` and
`late_rejoin_wide_pair` at both depths, run with `--rtl` on the RTL of
commit 06defb9).

**Partition.** `ofe_antenna` on this RTL is eco-4
(runs/ofe_antenna_eco_4.rst): SIGNOFF PASS with 26 checks, setup +15.4 ps
and hold +6.3 ps (`signoff run signoff/ofe_antenna.toml -j 4 --record`),
and `make checks-ofe_antenna` passes. A rebuild from synthesis at commit
476e74c (`make NUM_CORES=12 views-ofe_antenna`, 44 min) placed the same
single ECO hold buffer as eco-4 (`eco_hold_03480` at 19.17, 4.32 um), and
its sign-off run (`make NUM_CORES=3 signoff-ofe_antenna`, 31 min) read
SIGNOFF PASS with 27 checks, setup +15.4 ps and hold +6.3 ps; the mutant
check's survivors there are listed in tb/pending. Its views
(`ofe_antenna.lef`, `ofe_antenna_slow.lib`, `_fast.lib`, `_typ.lib`) are
written by `make views-ofe_antenna`.

**Top.** `make signoff` builds the top as final-12, which carries the four
mends. Its whole sign-off (`signoff run signoff/ofe_top.toml -j 8
--record` at commit 373ad3d, 1 h 48 min, figures in runs/signoff.csv)
reads SIGNOFF OPEN with 28 checks passed and one open item, the top's cell
count (1.1104e+05 against 57,000), which stands in the pending list. No
top layout reads SIGNOFF PASS, so the top is not signed off, and the four
faults are mended in a top layout that passes every sign-off check but
size.

final-12's placement, clock stage and route are place-15, cts-11 and
route-10: placement setup -65.9 ps (TNS -0.83 ns) and hold -18.1 ps at SS
with ideal clocks; the tree balanced to 831.1 ps with setup -36.7 ps and
hold +10.7 ps after the clock stage; the route without global-route
overflow and clean in detail after five passes (41,414, 5,228, 3,804, 114
and 0 router markers) in 1 h 38 min on 12 threads. The ECO stage on the
routed database reads setup -104.9 ps at SS and hold -59.9 ps at FF, and
its 376 threshold-voltage swaps leave setup +5.2 ps at SS and hold
-41.6 ps at FF on 23 endpoints. Its insertion step makes 4 driver clones,
sizes one cell and adds 83 delay cells for hold and 14 at 11 groups of
scan enable pins, and routes them incrementally (clean after one DRT-1231
retry). The touch-up stage (`make touch-ofe_top`,
`flow/scripts/top_eco_touch.tcl`) extracts that result as the final stage
does, where it reads setup -10.6 ps at SS on 3 of the decoder's port
paths and hold -12.8 ps at FF (`u_fft_input/pair_bus[132]`), and its 21
threshold-voltage swaps, each kept only where the design's shortfall under
the margins falls and the paths through a sped-up cell keep each corner's
shift-mode hold offset, leave setup +0.2 ps at SS and hold +1.1 ps at FF
in its own timing (runs/ofe_top_current_rtl.rst).

Sign-off on final-12 (paths through the fake SRAMs, power and IR drop are
estimates, the SRAM views being typical only):

- slack, 36 of 36 items: setup +1.03 ps at SS (`cfg_data[11]` to
  `u_cfg_decoder/clear_ok`), hold +1.06 ps at FF in both modes
  (`u_fft_input/pair_bus[132]`), +6.4 ps at SS and +10.8 ps at TT in the
  functional mode, and +4.3 ps at SS in shift mode (`scan_en` to FFT
  stage 5's delay line);
- electrical: slew 0.2974 ns at SS at most (limit 0.32 ns), capacitance
  and port buffers met; clocks: clock slew 49.2 ps at TT (limit 60 ps),
  port registers within 29.6 ps of the mean arrival (limit 40.7 ps);
- static IR drop 1.58% on VDD and 1.74% on VSS (limit 2.5%), both at the
  phase table's macro; power 307.9 mW at TT on the workload run, 237.5 mW
  of it the SRAMs' figures;
- routing clean (0 violations, 1.3562e+06 um of wire), DRC (on 607 of
  3,034 windows, as the command samples them), LVS (metal traced to the
  cells' pins; the kit has no LVS deck), equivalence, grid, crossings,
  macros and the rest pass;
- the bench, 21 of 21 items, with its nine runs in 40.45 s (budget 40 s);
  mutants 28 of 30 caught and 19 of 20 in control; coverage 99.42% of
  lines and 99.01% of branches.

`make checks-ofe_top` on that run: scan shift through all 24 chains
(53,095 flops through the partitions), the Gray buses (skew 56.6 ps and
delay 271.5 ps at most at SS), the SLVT share (10.8%) and the channels
(6.02 um) pass; flat timing of both levels fails, and stands in the
pending list with final-12's figures: setup -14.6 ps at SS on 6 port
paths, whose budgets refer to a register that the flat session chooses
among the partitions' registers too; hold -4.7 ps at FF on 43 endpoints,
34 of the 40 printed from the top's feed registers into the schedulers of
partitions 6 and 7, whose capture clock reaches the partition's pin with
23.2 ps of slew where the fast view is characterized with a sharp edge;
and the core_clk tree, 741.3 to 892.7 ps at SS (skew 151.4 ps) and 429.9
to 608.5 ps at FF (skew 178.6 ps) against 600 and 100 ps. `make
checks-ofe_antenna` and `make checks-rtl` pass on this build.

A whole `make signoff` from a clean checkout takes about 8 h 40 min here
and was not run in one piece; its parts ran on this machine's build of
commit 373ad3d (the partition's stages, its sign-off and checks, the top's
stages, sign-off and checks). Commit 8204b35 changes only comment lines of
the ECO and touch-up scripts; with them `make NUM_CORES=12 final-ofe_top`
ran the ECO, touch-up and final stages again on the same route (2 h 3 min)
and wrote final-12 again, its DEF, netlist and SDC identical to those that
were signed off, and `make handoff` wrote the same views.

Top synthesis maps the configuration decoder's six decode cones from
`cfg_data` again alone (`flow/scripts/remap_cone.tcl`, proven equal before
the netlist is rewritten), which takes their depth at SS from up to
218.5 ps to at most 126.0 ps.

**Hand-off views.** Both levels' views exist for the current layouts,
eco-4 and final-12: the partition's LEF and Liberty per corner (`make
views-ofe_antenna`), the top's LEF (`ofe_top.lef`) and Liberty per corner
(`ofe_top_slow.lib`, `_fast.lib`, `_typ.lib`, `make views-ofe_top`), and
the hand-off SDC of both levels in both modes (`<level>.func.sdc`,
`<level>.shift.sdc`, `make handoff`), written on final-12 at commit
373ad3d. They are build results and are not committed.

Scripts that the current layouts no longer use stay in `flow/retired/`,
outside the build and CI: `eco_port_swap.tcl`, the partition's port-buffer
swap of eco-2 and eco-3, runs as `flow/scripts/eco.tcl` at commit 06defb9.

RTL freeze is declared at commit e7e9a2a, with the outlines 735.0 x 409.0 um
(top, 1.80 to 1) and 77.976 x 76.41 um (partition) and the pin order of
`flow/pins`. The alignment mends raised the partition's synthesized area,
so its plan, which places the synthesized cells and scan flops at 52%,
takes six more rows: the floorplan check holds both levels to 735.0 x
409.0 um and 77.976 x 78.03 um.

## Targets and results

Run names are those of [runs/runs.rst](runs/runs.rst), which gives the
commit of each. The partition rows are of eco-4, on the current RTL. Top
rows name their run: place-15, cts-11, route-10 and final-12 are of the
current RTL, and final-12 is what `make signoff` builds; its whole
sign-off ran at commit 373ad3d, and `make checks-ofe_top` on it. Top-level
timing, power and IR drop rest on the fake SRAMs' typical-only views and
are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight 4,096-point symbols | at most 32,800 core cycles | 32,768 | bench at d5fb7ec | met |
| Bench on RTL | every run passes | 21 of 21 items | whole sign-off run on final-12 | met |
| Bench run time | under 40 s in Verilator | 40.45 s for the nine runs in final-12's whole sign-off run (8 threads, beside the project's checks); 68 s in the sign-off function run at d70221e beside the partition's flow on 12 threads | whole sign-off run on final-12 | open: 0.45 s over in the last run, more on a loaded machine |
| Mutants | 26 of 30, 14 of 20 in control | top: 28 of 30 caught, 19 of 20 in control (1 equivalent); partition (mutants in antenna 0): 26 of 30 and 18 of 20 (limits 85% and 70%); all items pass | whole sign-off run on final-12 (top), partition sign-off run on eco-4 rebuilt at 476e74c | met, survivors listed in tb/pending |
| Coverage | 90% of lines and branches | 99.42% of lines, 99.01% of branches | whole sign-off run on final-12 | met |
| Alignment after a missed frame start, `DESKEW_DEPTH` 16 and 48 | an antenna within the tolerance is taken again, one beyond it is left out without harm to the others | 41 of 41 runs pass, no listed miss; on 06defb9's RTL 6 of the late rejoin and late lanes runs fail (`late_lanes_seed3`, `late_rejoin_wide_beyond`, `late_rejoin_wide_pair`, both depths) | alignment bench at d70221e | met on RTL |
| Partition size (planned 24,000) | locked ceiling 48,000 | 19,746 cells at synthesis (19,658 on eco-3, 19,134 before the alignment changes) | eco-4 | met |
| Top size (planned 38,000) | at most 57,000 cells | 1.1104e+05 cells at synthesis of the current RTL, buffers and ties aside; synthesis trials size-1 to size-6 from 93,473 to 135,180, none taken in (runs/ofe_top_size.rst) | whole sign-off run on final-12 | open, in tb/pending |
| Partition setup, routed, SS, 5% OCV, both modes | 0 ps | +15.4 ps (sign-off, again in this machine's rebuild) | eco-4 | met |
| Partition hold, routed, every corner, both modes | 0 ps | +6.3 ps (sign-off, again in this machine's rebuild) | eco-4 | met |
| Top setup at placement, SS, 5% OCV | -41 ps (5% of the period) | -65.9 ps, TNS -0.83 ns (3 endpoints under -41 ps); place-14: -24.4 ps, TNS -0.07 ns | place-15, place-14 | open on place-15 |
| Top after the clock tree, current RTL | setup and hold met | setup -36.7 ps (TNS -0.14 ns), hold +10.7 ps, placement parasitics; balance target 831.1 ps (cts-10: setup -25.8 ps, hold -21.5 ps, 814.9 ps) | cts-11 | open until routed |
| Top routed on the current RTL, flow's extraction, SS, TT and FF | setup and hold met | route-10: routed clean (0 router markers after five passes); setup -104.9 ps at SS (39 endpoints), hold -31.1 / -27.9 / -59.9 ps at SS / TT / FF; after the ECO stage's 376 swaps: setup +5.2 ps at SS, hold -41.6 ps at FF (23 endpoints); after its insertion step: setup -10.6 ps at SS, hold -12.8 ps at FF; after the touch-up's 21 swaps: setup +0.5 ps at SS, hold +1.1 ps at FF (routed report) | route-10, final-12 | met |
| Top routed, extracted, SS, TT and FF, 5% OCV | setup and hold met | slack check PASS, 36 of 36 items: setup +1.03 ps at SS (`cfg_data[11]` to `u_cfg_decoder/clear_ok`), hold +1.06 ps at FF in both modes (`u_fft_input/pair_bus[132]`), shift-mode hold +4.3 ps at SS; paths through the fake SRAMs are estimates | final-12 (whole sign-off) | met |
| Flat timing of both levels (sta, both netlists and SPEF, nets across the partitions' pins joined) | setup and hold met | setup -14.6 ps at SS (TNS -50.3 ps, 6 port paths whose budgets refer to a register that the flat session chooses among the partitions' registers too); hold +6.4 ps at SS and -4.7 ps at FF on 43 endpoints (34 of the 40 printed from the top's feed registers into the schedulers of partitions 6 and 7, whose capture clock has 23.2 ps of slew at the pin where the fast view is characterized with a sharp edge; 5 port paths); lane clocks and path-delay bounds pass | final-12 (make checks-ofe_top) | open, in tb/pending |
| Clock slew | 60 ps | 49.2 ps at TT | final-12 (sign-off) | met |
| Slew, capacitance, port buffers | within the Liberty limits | slew 0.2974 ns at SS and 0.2554 ns at FF at most against 0.32 ns; capacitance 14.69 fF at most against 23.04 fF; every port buffered | final-12 (sign-off) | met |
| Partition utilization | 58% | 56.8% routed (own check) | eco-4 | met |
| SLVT share | at most 28% of cells | 18.2% partition (eco-4), 10.8% top (own check) | eco-4, final-12 | met |
| core_clk tree | 100 ps skew, 600 ps insertion, partitions included | flat, extracted: 741.3 to 892.7 ps (skew 151.4 ps) at SS and 429.9 to 608.5 ps (skew 178.6 ps) at FF; on final-9 found balanced to the FFT's widest gated groups, with the partitions padded by 188 to 380 ps (runs/ofe_top_flat_9.rst) | final-12 (make checks-ofe_top) | open, in tb/pending |
| core_clk tree inside the partition | part of the above | 214.0 to 255.1 ps, skew 41.1 ps (SS, routed) | eco-4 | part of the above |
| Lane clock trees | 80 ps skew, 600 ps insertion | flat, extracted, nets across the partitions' pins joined: at most 168.3 ps, skew 5.8 ps (SS); at most 96.1 ps, skew 4.6 ps (FF) | final-12 (make checks-ofe_top) | met |
| Gray buses, SS and FF | 300 ps skew, 800 ps to first synchronizer | all 16 buses, flat: 56.6 ps skew and 271.5 ps delay at most at SS, 25.6 ps and 134.4 ps at FF | final-12 (make checks-ofe_top) | met |
| Crossing latency | at most 6 core cycles | 3 core cycles (RTL simulation) | crossing_latency.sh | met on RTL |
| Static IR drop | 0.5% partition, 2.5% top | partition passes; top 1.58% on VDD (11.0 mV) and 1.74% on VSS (12.2 mV), both at the phase table's macro; estimates | eco-4 (partition), final-12 (sign-off) | met |
| DRC, LVS | clean | drc and lvs passed at both levels (the top's DRC on 607 of 3,034 windows, as the command samples them) | partition sign-off on eco-4, whole sign-off on final-12 | met |
| Scan shift through every chain | every bit arrives | partition 2 chains, 3,785 flops; top 24 chains, 53,095 flops through the partitions | make checks-ofe_antenna on eco-4, make checks-ofe_top on final-12 | met |
| Channels between partitions | at most 10 um | 6.02 um | final-12 | met |
| Sign-off at every level | SIGNOFF PASS | partition: SIGNOFF PASS (27 checks, setup +15.4 ps, hold +6.3 ps) on eco-4 as rebuilt at 476e74c and again at b4c785a (`make NUM_CORES=3 signoff-ofe_antenna`), 26 checks in the recorded run on eco-4; top: SIGNOFF OPEN on final-12, 28 checks passed and size open | partition sign-off runs on eco-4, whole top sign-off on final-12 at 373ad3d | partition met, top open (size) |
| Top hand-off views | LEF, Liberty per corner, functional and shift-mode SDC of both levels | all written: partition LEF and Liberty (`make views-ofe_antenna`) on eco-4; the top's LEF and Liberty (`make views-ofe_top`) and both levels' SDC (`make handoff`) on final-12 | eco-4, final-12 | met |

## Closed and open

Closed: the alignment mends of commits 1125ba1, f624756 and d70221e on
the RTL, with the alignment bench at `DESKEW_DEPTH` 16 and 48 (41 runs, no
listed miss); the partition of the current RTL laid out and signed off
(eco-4, SIGNOFF PASS), with a hold ECO on the routed database that inserts
and routes a hold buffer, and its views; the specification, interface and
review table (doc/); the reference model and its self-check; the full RTL
of both levels with 44 macros behind wrappers and own SRAM models; the
self-checking bench, bit-exact against the model; coverage and mutants in
CI; constraints for both levels in the func and shift modes; the top's
flow from synthesis to GDS on the partition's views, with the decoder's
port cones mapped again after synthesis, a clock stage of its own, an ECO
stage on the routed database that swaps threshold voltages, clones
drivers, moves input buffers, sizes cells and adds delay cells, with an
incremental route, and a touch-up on its own extraction of the result
that mends what reads under the margins there by threshold-voltage swaps;
final-12, the top of the current RTL, through the whole sign-off (every
check passes but size) and the project's checks but flat timing; the
top's LEF, Liberty per corner and both levels' hand-off SDC on final-12;
the project's own checks of the partition and of the RTL (four-state reset
simulation, the alignment bench and crossing latency).

Open: the top's sign-off, SIGNOFF OPEN on final-12 with the top's cell
count (1.1104e+05 at synthesis against 57,000) the one open item, which
no mapping or storage change tried reaches (runs/ofe_top_size.rst), so
no top layout is signed off; flat timing of both levels on final-12
(setup -14.6 ps at SS on 6 port paths, hold -4.7 ps at FF on 43
endpoints), partly from the partition views' sharp clock edge at FF
(runs/ofe_top_views_slew.rst), and the core_clk tree's insertion (892.7 ps
flat at SS against 600 ps) and skew (151.4 ps at SS, 178.6 ps at FF
against 100 ps), which needs a rebuilt tree (runs/ofe_top_flat_9.rst);
the bench's run time (40.45 s in the last run against 40 s); the
shortened 30 kHz subframe of the align run. The sign-off margins are
thin: setup +1.03 ps and hold +1.06 ps. The hand-off SDC of the
functional mode that the flow writes (`6_final.sdc`) and the one that
`make handoff` writes may name different reference registers of equal
arrival. The pending list is [tb/pending](tb/pending).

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
| `make cts-ofe_top`, `make route-ofe_top`, `make eco-ofe_top`, `make touch-ofe_top`, `make final-ofe_top` | the top's back end on the routed views (`TOP_VIEWS=placed` builds the top on the placed views; `TOP_ECO_INSERT=0` leaves the ECO stage at its threshold-voltage swaps, without the insertion step); the touch-up extracts the ECO stage's result as the final stage does and mends what reads under the margins there by threshold-voltage swaps alone |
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
