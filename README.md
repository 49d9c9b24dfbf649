# Garrya-OFE

Garrya-OFE is the uplink OFDM demodulator front end of a 5G radio unit for
eight antennas, in ASAP7 at 1228.8 MHz. Each antenna arrives on its own
recovered lane clock. The block brings the eight streams into one core clock
through elastic buffers and deskew, strips the cyclic prefixes, removes the
half-subcarrier shift and per-symbol phase, and transforms every symbol in
one shared pipelined FFT of 1,024, 2,048 or 4,096 points. It is a
hierarchical block: the partition `ofe_antenna`, placed eight times, and the
top `ofe_top` with 44 SRAM macros.

![ofe_antenna after placement](runs/ofe_antenna_placed.png)

The picture is the partition after placement (run place-2). The top after
its first placement, with the partitions along the south edge, the ring
macros behind them and the FFT macros in the north band, is in
[runs/ofe_top_placed.png](runs/ofe_top_placed.png) (RTL before the broadcast
registers). The design is
not signed off. It has reached placement at both levels; clock trees,
routing, GDS and the sign-off runs are still open.

## Targets and results

Figures come from commit ee59dc3 unless the row names another; run names
are those of [runs/runs.rst](runs/runs.rst). Top-level timing rests on the
fake SRAMs' typical-only views and is an estimate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight 4,096-point symbols | at most 32,800 core cycles | 32,768 | bench, `signoff --only bench` | met |
| Bench on RTL, 9 runs | every run BENCH PASS | 9 of 9 | bench | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `signoff --only mutants` | met, 3 plus 1 control survivors listed in tb/pending |
| Partition size (planned 24,000) | locked ceiling 48,000 | 20,007 cells | synthesis | met |
| Top size (planned 38,000) | at most 57,000 cells | 109,095 cells | synthesis, commit 5286f52 | open |
| Partition setup at placement, SS, 5% OCV | 0 ps | +17.1 ps | place-2 | met before the tree |
| Top setup at placement, SS, 5% OCV | 0 ps | -439.8 ps | place-3, commit e28f621 | open, fixed in RTL, not yet re-run |
| Partition utilization | 58% | 56.8% | place-2 | met |
| SLVT share | at most 28% of cells | 19.5% partition, 20.2% top | place-2, place-3 | met |
| core_clk tree | 100 ps skew, 600 ps insertion | not built | | open |
| Lane clock trees | 80 ps skew, 600 ps insertion | not built | | open |
| Gray buses | 300 ps skew, 800 ps to first synchronizer | 800 ps bounded in the SDC, skew not measured | | open |
| Static IR drop | 0.5% partition, 2.5% top | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Sign-off at every level | SIGNOFF PASS | not run | | open |

## Closed and open

Closed: the specification, interface and review table (doc/); the
reference model and its self-check; the full RTL of both levels with 44
macros behind wrappers and own SRAM models; the self-checking bench with
nine runs, bit-exact against the model; constraints for both levels in the
func and shift modes; the flow through placement with scan swap and stitch
at both levels; CI.

Open: the top's cell count and placed timing, the mutant survivors, the clock
trees, routing, GDS, the sign-off runs, the scan shift and four-state
simulations, flat timing, the Gray bus report, RTL freeze and the frozen
pin order. The pending list is [tb/pending](tb/pending).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
KLayout and Python 3 with numpy for the model and the case generator.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the design, bench and
mutant checks of the top on the RTL, the flow of `ofe_antenna` through
global placement with its early sign-off check and the floorplan check, and
the top's synthesis with its early sign-off check. It stops at the first
failure.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; `ofe_pkg.sv` holds `DESKEW_DEPTH` |
| macros/ | own simulation models of the five fake SRAM types |
| model/ | reference model and its self-check |
| tb/, tests/cases/ | top-level bench and its generated cases (`scripts/gen_cases.py`) |
| tests/unit/ | unit benches of the FFT, antenna, control and ring units |
| constraints/ | SDC per level and mode |
| flow/ | ORFS configurations, hooks and pin orders |
| signoff/, designs/ | sign-off configurations, locked limits, design files |
| runs/ | table of runs, run records and layout pictures |

`make place-ofe_antenna` and `make place-ofe_top` rebuild each level from
the committed files. A stage runs again when the content of its inputs
changes. Make `build/` a link to a folder outside the checkout to keep
results between checkouts.
