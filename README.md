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

The picture is the partition after detailed routing (run route-2). The top
after placement, with the partitions along the south edge, the ring macros
behind them and the FFT macros in the north band, is in
[runs/ofe_top_placed.png](runs/ofe_top_placed.png) (run place-6).

The design is not signed off. The partition has been taken to GDS, with a
hold ECO on its routed database, and through a full sign-off run whose only
failing item is the RTL comparison of 86 rotator registers, listed as a
fault of the sign-off command (SIGNOFF OPEN). The top is placed within the timing aim; its
clock tree, routing, GDS and sign-off run are open. RTL
freeze is not declared.

## Targets and results

Run names are those of [runs/runs.rst](runs/runs.rst), which gives the
commit of each. Top-level timing rests on the fake SRAMs' typical-only views
and is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight 4,096-point symbols | at most 32,800 core cycles | 32,768 | bench at 9489ddd | met |
| Bench on RTL, 9 runs | every run passes | 9 of 9 | bench at 9489ddd | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | mutants at 9489ddd | met, survivors listed in tb/pending |
| Coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | coverage at 9489ddd | met |
| Partition size (planned 24,000) | locked ceiling 48,000 | 18,401 logic cells at synthesis, 22,465 routed | route-2 | met |
| Top size (planned 38,000) | at most 57,000 cells | 116,708 cells at synthesis | place-6 | open |
| Partition setup and hold, routed, SS and FF, 5% OCV, both modes | 0 ps | +13.1 ps setup, +1.1 ps hold (flow); sign-off slack passes after the hold ECO | route-2 with ECO | met |
| Top setup at placement, SS, 5% OCV | -41 ps (5% of the period) | -39.7 ps, TNS -0.4 ns | place-6 | met before the clock tree |
| Partition utilization | 58% | 57.2% routed | route-2 | met |
| SLVT share | at most 28% of cells | 17.1% partition | route-2 | met at the partition |
| core_clk tree, partition part | 100 ps skew, 600 ps insertion in all | 229.3 to 264.5 ps inside the partition (SS) | route-2 | top tree open |
| Lane clock trees | 80 ps skew, 600 ps insertion | 120.6 to 125.0 ps inside the partition (SS) | route-2 | top part open |
| Gray buses, SS and FF | 300 ps skew, 800 ps to first synchronizer | 58.8 ps skew, 267.0 ps delay at most (SS) | route-2 | met in the partition |
| Crossing latency | at most 6 core cycles | 3 core cycles (RTL simulation) | crossing_latency.sh | met on RTL |
| Static IR drop | 0.5% partition, 2.5% top | ir passed at the partition | route-2 with ECO | top open |
| DRC, LVS | clean | drc and lvs passed at the partition | route-2 with ECO | top open |
| Sign-off at every level | SIGNOFF PASS | partition SIGNOFF OPEN, rtl only (tool row); top not run | route-2 with ECO | open |

## Closed and open

Closed: the specification, interface and review table (doc/); the
reference model and its self-check; the full RTL of both levels with 44
macros behind wrappers and own SRAM models; the self-checking bench with
nine runs, bit-exact against the model; coverage and mutants in CI;
constraints for both levels in the func and shift modes; the partition from
RTL to GDS with scan, its clock trees, a shift-mode hold repair, detailed
routing and a sign-off run; the project's own checks (scan shift
simulation, four-state reset simulation, crossing latency, Gray bus report,
clock trees, flat timing, SLVT share, utilization and channels), which pass
on the partition.

Open: the top's cell count, its clock tree (the core_clk pin on the north edge
leaves the partitions' flops at 810 ps or later against 600), routing, GDS
and sign-off run; flat timing and the scan shift through the top; the
partition's RTL comparison, which the sign-off command cannot decide for
constant registers; RTL freeze and the frozen outline and pin order. The pending list is [tb/pending](tb/pending).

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
| `make -f Makefile -f flow/backend.mk final-ofe_antenna` | the partition to GDS, with its hold ECO on the routed database |
| `make -f Makefile -f flow/backend.mk views-ofe_antenna` | the partition's routed views, one corner a session |
| `make checks-ofe_antenna`, `make checks-rtl` | the project's own checks |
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
