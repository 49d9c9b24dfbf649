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

The picture is the partition after detailed routing (run route-2; the
rebuilt route-3 has the same floorplan). The top after placement, with the
partitions along the south edge, the ring macros behind them and the FFT
macros in the north band, is in
[runs/ofe_top_placed.png](runs/ofe_top_placed.png) (run place-9), and after routing in [runs/ofe_top_routed.png](runs/ofe_top_routed.png) (run final-2).

The design is not signed off. The partition has been taken to GDS, with a
hold ECO on its routed database, and through a full sign-off run (route-3,
commit a9368dc) whose only failing item is one shift-mode hold endpoint at
the head of a scan chain, 6.1 to 7.5 ps short, listed in tb/pending. The top
was placed within the placement aim (place-9, -31.1 ps), given a clock tree
of its own design (cts-2), routed without a router violation (route-2) and
taken to GDS (final-1). Its first whole sign-off run, on final-1, ended in
SIGNOFF FAIL with 22 checks passed (among them DRC, LVS, equivalence,
gate-level simulation, crossings, power and routing) and setup, hold,
output hold, electrical, clock slew, IR drop, levels and record failed, and
size and rtl open (runs/ofe_top_signoff_1.rst). On final-1, setup misses by 144.3 ps on
a ring clock gate's enable, hold by 126.0 ps at SS, and the static IR drop
is 3.6% against 2.5%. Every miss is a row in tb/pending. The rtl mismatch
is fixed in the RTL (commit e7e9a2a): the check on the final-1 netlist
against the current RTL finds none. Flat timing of the whole hierarchy on
final-1 reads setup -95.7 ps and hold -126.0 ps at SS, and core_clk arrives
at 744.6 to 905.5 ps (161 ps of skew) at SS and 465.4 to 547.0 ps at FF.
The scan shift simulation through the top passes (24 chains, 53,020 flops
through the partitions), as do the SLVT share (13.0%) and the channels
(6.02 um).

The clock stage then buffered and repaired the test nets, delayed the scan
outputs that partitions drive, and repaired hold with 30 ps in hand in three
passes (cts-3, commit d7f8b30). Routed again (route-4, clean after eight
passes) and taken to GDS (final-2), the top passed slew, capacitance and
port buffers but for 3 pins at up to 0.366 ns, shift-mode output hold, rtl
and equivalence in a partial sign-off run; hold improved to -87.7 ps at SS
on 246 endpoints (the configuration inputs), while setup TNS grew to
-6.55 ns with a worst path of -112.9 ps, since hold buffers went onto paths
between registers whose clocks lie 187 ps apart
(runs/ofe_top_route_2.rst). final-2 is the top's current layout. Like
final-1 it was synthesized from the RTL before commit e7e9a2a, which only
renames the FFT's delay-line registers, and the rtl check compares it with
the current RTL and passes.

RTL freeze is declared at commit e7e9a2a, with the outlines 735.0 x 409.0 um
(top, 1.80 to 1) and 77.976 x 76.41 um (partition) and the pin order of
`flow/pins`. The floorplan check holds both levels to those outlines.

## Targets and results

Run names are those of [runs/runs.rst](runs/runs.rst), which gives the
commit of each. Top-level timing rests on the fake SRAMs' typical-only views
and is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight 4,096-point symbols | at most 32,800 core cycles | 32,768 | bench at d5fb7ec | met |
| Bench on RTL | every run passes | 21 of 21 items | sign-off on final-1 (commit 909a832) | met |
| Bench run time | under 40 s in Verilator | 52 to 63 s in all (CI dry runs and sign-off runs, on a loaded machine) | sign-off on final-1 | open, in tb/pending |
| Mutants | 26 of 30, 14 of 20 in control | 48 of 52 drawn caught (2 survived, 1 equivalent, 1 set aside); both items pass | CI dry run at edd54b1 | met, survivors listed in tb/pending |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | CI dry run at edd54b1 | met |
| Partition size (planned 24,000) | locked ceiling 48,000 | 19,134 cells at synthesis | route-3 | met |
| Top size (planned 38,000) | at most 57,000 cells | 110,370 cells at synthesis, buffers and ties aside | sign-off on final-1 | open, in tb/pending |
| Partition setup, routed, SS, 5% OCV, both modes | 0 ps | +15.9 ps (sign-off) | route-3 with ECO | met |
| Partition hold, routed, every corner, both modes | 0 ps | func met; shift -7.5 ps at FF on one endpoint (sign-off) | route-3 with ECO | open, in tb/pending |
| Top setup at placement, SS, 5% OCV | -41 ps (5% of the period) | -31.1 ps, TNS -0.15 ns | place-9 | met |
| Top after the clock tree | setup and hold met | setup -41.2 ps, hold -134.6 ps after 7,459 hold buffers (2,969 endpoints under 0) | cts-2 | open |
| Top after the clock tree, with the test nets repaired | setup and hold met | setup -55.8 ps, hold -105.2 ps after 13,534 hold buffers in three passes | cts-3 | open |
| Top routed, extracted, SS and FF, 5% OCV | setup and hold met | sign-off: setup -112.9 ps (247 endpoints, TNS -6.55 ns), hold -87.7 ps at SS and -52.2 ps at FF, shift output hold met; on final-1 setup -144.3 ps, hold -126.0 ps, output hold -111.1 ps | final-2, final-1 | open, in tb/pending |
| Flat timing of both levels (sta, both netlists and SPEF) | setup and hold met | final-2 at SS: setup -112.9 ps (TNS -5.91 ns), hold -38.0 ps; final-1: setup -95.7 ps, hold -126.0 ps at SS, -60.1 ps at FF | final-2, final-1 | open |
| Clock slew | 60 ps | 60.3 ps at TT on 3 of 22,748 clock pins (final-1: 61.3 ps on 6) | final-2 | open, in tb/pending |
| Slew, capacitance, port buffers | within the Liberty limits | 3 pins up to 0.366 ns of slew; capacitance and port buffers met (final-1: 238 pins up to 2.60 ns, 16 scan inputs unbuffered) | final-2 | open, in tb/pending |
| Partition utilization | 58% | 57.4% routed | route-3 | met |
| SLVT share | at most 28% of cells | 17.2% partition, 13.0% top | route-3, final-1 | met |
| core_clk tree | 100 ps skew, 600 ps insertion, partitions included | flat, extracted: 726.9 to 897.0 ps (skew 170.1 ps) at SS on final-2; 744.6 to 905.5 ps (skew 161.0 ps) at SS and 465.4 to 547.0 ps (skew 81.6 ps) at FF on final-1; the balance on the partitions' views had read 861.3 to 954.2 ps | final-2, final-1 | open |
| core_clk tree inside the partition | part of the above | 226.8 to 260.7 ps, skew 33.9 ps (SS, routed) | route-3 | part of the above |
| Lane clock trees | 80 ps skew, 600 ps insertion | flat, extracted: at most 158.7 ps, skew 7.1 ps (SS) | final-1 | met |
| Gray buses, SS and FF | 300 ps skew, 800 ps to first synchronizer | all 16 buses, flat: 46.2 ps skew and 250.2 ps delay at most at SS, 25.2 ps and 126.3 ps at FF | final-1 | met |
| Crossing latency | at most 6 core cycles | 3 core cycles (RTL simulation) | crossing_latency.sh | met on RTL |
| Static IR drop | 0.5% partition, 2.5% top | ir passed at the partition; top 3.59% VDD, 3.64% VSS | route-3 with ECO, final-1 | top open, in tb/pending |
| DRC, LVS | clean | drc and lvs passed at both levels (the top's DRC on 607 of 3,034 windows) | route-3 with ECO, final-1 | met |
| Scan shift through every chain | every bit arrives | partition 2 chains; top 24 chains, 53,020 flops through the partitions | route-3, final-1 | met |
| Channels between partitions | at most 10 um | 6.02 um | final-1 | met |
| Sign-off at every level | SIGNOFF PASS | partition: shift hold only (pending, run repeated at d4021d9); top: SIGNOFF FAIL on final-1 (22 checks passed, 6 failed, 2 open), and a partial run on final-2 | route-3 with ECO, final-1, final-2 | open |

## Closed and open

Closed: the specification, interface and review table (doc/); the
reference model and its self-check; the full RTL of both levels with 44
macros behind wrappers and own SRAM models, frozen at commit e7e9a2a with
the outlines and pin order; the self-checking bench, bit-exact against the
model; coverage and mutants in CI; constraints for both levels in the func
and shift modes; the partition from RTL to GDS with scan, its clock trees,
a shift-mode hold repair, detailed routing and a sign-off run; the top to
GDS (final-1) with its first whole sign-off run, in which DRC, LVS,
equivalence, gate-level simulation, crossings, power and routing pass; the
project's own checks of the partition (`make checks-ofe_antenna`), of the
RTL (four-state reset simulation and crossing latency, `make checks-rtl`)
and of the top on final-1 (scan shift through all 24 chains, Gray buses at
SS and FF, SLVT share and channels pass; flat timing runs and fails on
setup, hold and the core_clk tree).

Open: the top's setup on the ring clock gates' enables and ring paths; the
top's hold (scan inputs across gate subtrees, SRAM write data at FF, the
configuration inputs), where the 5% derate on about 900 ps of unshared
clock path costs up to 90 ps; the core_clk tree's insertion (905.5 ps flat
at SS against 600 ps) and its flat skew (161.0 ps against 100 ps, where the
balance on the partitions' views read 92.9 ps); the top's static IR drop
(3.6% against 2.5%); the test nets' slew and the scan outputs' hold, which
cts-3 repairs and which wait for its routed run; the top's cell count; the
partition's shift-mode hold at the head of scan_in[0]'s chain; the bench's
run time (52 to 63 s against 40 s). The pending list is
[tb/pending](tb/pending).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 with numpy for the model and the case
generator.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the design, bench,
coverage and mutant checks of the top on the RTL, the flow of `ofe_antenna`
through global placement with its early sign-off check and the floorplan
check, and the top's synthesis with its early sign-off check. It stops at
the first failure.

## Building

| Command | Result |
|---|---|
| `make place-ofe_antenna`, `make place-ofe_top` | each level through placement |
| `make final-ofe_antenna` | the partition to GDS, with its hold ECO on the routed database |
| `make views-ofe_antenna` | the partition's routed views, one corner a session |
| `make cts-ofe_top`, `make route-ofe_top`, `make final-ofe_top` | the top's back end on the routed views (`TOP_VIEWS=placed` builds the top on the placed views) |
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
| flow/ | ORFS configurations, hooks, back-end rules and pin orders |
| scripts/ | CI, case and table generators, and the project's own checks |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| runs/ | table of runs, run records and layout pictures |
