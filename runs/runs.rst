Runs
====

Every figure below names the commit of the sources it was made from. Timing
is at the slow corner with 5% OCV and the SDC's uncertainty, with ideal
clocks before the clock tree. Macro timing rests on the fake SRAMs'
typical-only views, so every top-level figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - 4ca3abd
     - ofe_antenna (depth 32)
     - placement
     - +74.5
     - 0
     - +10.7
     - not run
     - not run
     - 2,586
   * - place-2
     - ee59dc3 RTL less the broadcast registers
     - ofe_antenna (depth 48)
     - placement
     - +17.1
     - 0
     - +11.2
     - not run
     - not run
     - 2,953
   * - place-3
     - e28f621
     - ofe_top
     - placement
     - -439.8
     - -317,437
     - -358.4
     - not run
     - not run
     - 17,395 (and 135,338 of macros)
   * - route-1
     - af75f4b
     - ofe_antenna
     - GDS, sign-off run
     - +2.7
     - 0
     - +1.7
     - 0
     - 0 (sign-off drc passed)
     - 3,217
   * - route-2
     - 8894504
     - ofe_antenna
     - GDS, sign-off run
     - +13.1
     - 0
     - +1.1 (shift mode -8.2 at sign-off)
     - 0
     - 0 (sign-off drc passed)
     - 3,247
   * - route-2, hold ECO
     - b6f4465
     - ofe_antenna
     - GDS, sign-off OPEN (rtl only, tool row)
     - +10.1 (sign-off)
     - 0
     - +1.1 (sign-off, both modes)
     - 0
     - 0 (sign-off drc passed)
     - 3,247
   * - place-4
     - b4e8f83
     - ofe_top
     - placement (trial, partition views from placement)
     - -171.8
     - -50,703
     - -12.2
     - not run
     - not run
     - not recorded
   * - place-5
     - 9489ddd
     - ofe_top
     - placement
     - -135.2
     - -19,120
     - -12.4
     - not run
     - not run
     - 18,934 (and 95,925 of macros)
   * - place-6
     - eb4cc7e
     - ofe_top
     - placement
     - -39.7
     - -398
     - -12.3
     - not run
     - not run
     - 18,732 (and 95,925 of macros)

   * - route-3, hold ECO
     - a9368dc
     - ofe_antenna
     - GDS, sign-off FAIL (shift hold, pending)
     - +15.9 (sign-off)
     - 0
     - -7.5 (sign-off, shift mode, FF; func met)
     - 0
     - 0 (sign-off drc passed)
     - 3,202
   * - eco-2
     - babd3c0
     - ofe_antenna
     - route-3 with scan_in[0]'s port buffer swapped for HB1xp67 on the same wires; GDS and whole sign-off run with --record: SIGNOFF PASS (runs/ofe_antenna_eco_2.rst)
     - +15.9 (sign-off)
     - 0
     - +2.9 (sign-off, every mode and corner)
     - 0
     - 0 (sign-off drc passed)
     - 3,202
   * - place-7
     - a93e003
     - ofe_top
     - placement (core_clk on the south edge)
     - -153.0
     - -1,782
     - -12.5
     - 0
     - not run
     - 17,848 (and 95,925 of macros)
   * - cts-1
     - a93e003
     - ofe_top
     - clock tree, stopped in hold repair (RSZ-0060)
     - -45.2 after setup repair (-185.5 after the tree)
     - -105
     - -185.3 after 31,244 buffers (-221.3 after the tree)
     - not run
     - not run
     - not recorded
   * - place-8
     - c04d095
     - ofe_top
     - placement (decoder flags from the input)
     - -85.1
     - -657
     - not recorded
     - 0
     - not run
     - 17,872 (121,038 cells)
   * - place-9
     - 8c374c0
     - ofe_top
     - placement (stop flag registered in the middle)
     - -31.1
     - -153
     - -12.2
     - 0
     - not run
     - 17,874 (121,070 cells)
   * - cts-2
     - edd54b1
     - ofe_top
     - clock tree with own root, partition feed, gate split and balance; core_clk sinks 861.3 to 954.2 ps (late arrivals, partitions' internal latency from their views), 5,955 balance cells
     - -41.2 after setup repair (-170.7 after the balance)
     - -445
     - -134.6 after 7,459 hold buffers (-142.6 after the balance); 2,969 endpoints under 0, 1,854 of them scan inputs of FFT delay-line flops
     - not run
     - not run
     - not recorded
   * - route-1
     - edd54b1
     - ofe_top
     - stopped in hold repair after global route (2,670 iterations, 80 minutes)
     - not recorded
     - not recorded
     - -143.8, hold TNS from -45.4 to -9.7 ns and still falling by 0.07 ns a minute
     - 0 (global route)
     - not run
     - not recorded
   * - route-2
     - 333fe57
     - ofe_top
     - detailed route, clean after seven passes (1 h 45 min on 12 threads)
     - not recorded
     - not recorded
     - -134.6 (clock stage, no repair after global route)
     - 0 (global route)
     - 0 router violations (38,960 after the first pass, on M2 and M3)
     - not recorded
   * - final-1
     - 333fe57
     - ofe_top
     - fill, extraction, GDS and the routed report (SPEF, both corners, 5% OCV)
     - -144.3 (clock gate enable of g_ring[0]'s pack gate)
     - -3,701
     - -126.0 (a scan input in g_ring[5]); -69.5 at FF on a configuration input
     - 0
     - 0 router violations; sign-off drc passed (607 of 3,034 windows)
     - 22,262 (170,485 cells, SLVT 13.0%)
   * - cts-3
     - d7f8b30
     - ofe_top
     - clock tree, test nets buffered and repaired, scan output delays, hold repair at 30 ps in three passes (runs/ofe_top_signoff_1.rst)
     - -55.8
     - -535
     - -105.2
     - not run
     - not run
     - not recorded
   * - route-4
     - d7f8b30
     - ofe_top
     - global route without overflow (215,579 nets, at most 16.5% of a layer), detailed route clean after eight passes (43,327, 6,576, 4,543, 278, 22, 1, 1, 0) in 1 h 59 min on 10 threads
     - not recorded
     - not recorded
     - -105.2 (clock stage, no repair after global route)
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - final-2
     - d7f8b30
     - ofe_top
     - fill, extraction, GDS and the routed report; sign-off in part (runs/ofe_top_route_2.rst)
     - -112.9 (u_fft_input/pair_bus[140], five hold buffers on the path)
     - -6,500
     - -96.4 (a configuration word input); -58.2 at FF
     - 0
     - 0 router violations
     - 24,957 (207,083 cells, SLVT 10.7%)
   * - place-10
     - d035e7d
     - ofe_top
     - floorplan with the macro grids' halo at 1 um, placement of the frozen RTL (commit e7e9a2a)
     - -48.9
     - -748
     - -12.0
     - 0
     - not run
     - 17,870 (120,988 cells)
   * - cts-4 (four trials)
     - d035e7d and trial copies
     - ofe_top
     - clock stage with and without the gate split, clock wires as M5 or M6; each stopped in hold repair at the buffer limit (runs/ofe_top_clock_4.rst)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not recorded
   * - cts-5
     - 9677463
     - ofe_top
     - clock stage: gate subtrees delayed as a whole, port hold cells, hold passes at 40% of instances; sinks 786.1 to 892.5 ps (runs/ofe_top_clock_4.rst)
     - -20.9
     - -759
     - -18.7
     - not run
     - not run
     - not recorded (231,938 instances, 72,095 hold cells)
   * - route-5
     - 9677463
     - ofe_top
     - global route without overflow (210,152 nets, at most 16.6% of a layer), detailed route clean after five passes (40,234, 5,072, 3,217, 104, 0) in 1 h 29 min on 14 threads
     - not recorded
     - not recorded
     - -18.7 (clock stage, no repair after global route)
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - final-3
     - 9677463
     - ofe_top
     - fill, extraction, GDS and the routed report; whole sign-off run with --record (runs/ofe_top_signoff_3.rst)
     - -62.4 (core reset register to g_ring[3]'s filling flag)
     - -2,375 (flow report); -2,503 (sign-off)
     - -33.8 at SS, -43.0 at FF (flow report)
     - 0
     - 0 router violations; sign-off drc passed
     - 24,579 (201,680 cells, SLVT 10.9%)
   * - place-11
     - a798a00
     - ofe_top
     - floorplan with M5 straps every 1.08 um over the register-file macros, placement on the eco-2 views (arcs without the late derate) with 20% slew and capacitance margin
     - -218.1 (FFT busy count to stage 7's run flag, through AND4 chains and placement buffers)
     - -3,225
     - -17.7
     - 0 (placed global route)
     - not run
     - 17,876
   * - cts-6
     - a798a00
     - ofe_top
     - clock stage of cts-5 with slew repair at 20% margin and setup kept with 20 ps; balance target 828.2 ps set by the FFT input's pipeline registers, sinks 776.9 to 876.4 ps, 4,373 balance cells; 202 port hold cells, five decode registers without room; before repair -292.8 / -110.3
     - -7.2
     - -18
     - -81.9 (u_cfg_decoder/commit_ok from cfg_data[28]; -92.0 before the hold passes, 19.8 ps of setup)
     - not run
     - not run
     - not recorded (62,604 hold cells); its detailed route was killed at 40% of the first pass by the out-of-memory killer (runs/ofe_top_final_4.rst)
   * - cts-7
     - fd5c777
     - ofe_top
     - cts-6 with the latest sinks' clock gate fed from higher up the tree and port hold cells on the short branch where a data pin has no setup room (scratch variant, two threads); target 777.0 ps, sinks 721.5 to 820.0 ps, 3,535 balance cells; before repair -288.7 / -101.3
     - -3.2
     - -3
     - +1.4
     - not run
     - not run
     - not recorded (59,636 hold cells)
   * - route-6
     - fd5c777
     - ofe_top
     - global route of cts-7 without overflow (204,637 nets, at most 16.3% of a layer), detailed route clean after seven passes (38,898, 4,988, 3,277, 80, 14, 14, 0) in 1 h 19 min on 14 threads, 32 GB at peak; run by hand with the route stage's commands
     - not recorded
     - not recorded
     - +1.4 (clock stage, no repair after global route)
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - final-4
     - fd5c777
     - ofe_top
     - fill, extraction, GDS and the routed report of route-6, by the final stage's commands; whole sign-off run with --record: SIGNOFF FAIL, 24 passed, ir failed on a stale pending row (drop 1.57% / 1.76%), size, slack, clocks and electrical open (runs/ofe_top_final_4.rst)
     - -76.0 (flow report; ring 6's read serializer, AO32x1 and OR4x1 at 124 to 173 ps)
     - -457 (flow report)
     - -27.4 at SS, -28.0 at FF (flow report)
     - 0
     - 0 router violations
     - 24,165 (196,156 cells, SLVT 11.3%)
   * - top-eco-1
     - 39e0615
     - ofe_top
     - ECO stage on route-6 by threshold-voltage swaps (259 swaps, no wire changed), timed with the SDC that the flow wrote; final-5 through the final stage's commands; its sign-off run was stopped after timing (setup -3.8 ps, hold -11.7 SS, -5.4 TT, -10.9 FF; runs/ofe_top_eco.rst)
     - -30.4 (flow; -3.8 sign-off)
     - -69.5 (flow)
     - -10.3 at FF (flow; sign-off -11.7 at SS)
     - 0
     - 0 router violations
     - as final-4
   * - top-eco-2
     - 420354a
     - ofe_top
     - ECO stage on route-6 with the constraints read again on the extracted wires (253 swaps, no wire changed); final-6 through the final stage's commands in a scratch variant; whole sign-off run with --record: SIGNOFF OPEN, 25 passed, size, slack, clocks and electrical open on their pending rows (runs/ofe_top_eco.rst)
     - -2.6 (flow), -2.1 (sign-off)
     - -2.6 (flow), -2.1 (sign-off)
     - sign-off: met at SS, -0.8 at TT, -10.3 at FF; shift mode -10.3 / -6.3 / -11.8 (flow: +1.9, -0.8, -10.3)
     - 0
     - 0 router violations
     - as final-4 (SLVT 11.3%)
   * - eco-2 rebuilt
     - db17377 (sign-off in the run at c133d69)
     - ofe_antenna
     - every stage from synthesis to GDS and views in the make signoff run's fresh clone, whole sign-off run: SIGNOFF PASS, 26 checks, the same figures as eco-2 (wire length 73,827 um, power 2.543 mW)
     - +15.9 (sign-off)
     - 0
     - +2.9 (sign-off, every mode and corner)
     - 0
     - 0 (sign-off drc passed)
     - 3,202
   * - top-eco-3 trial
     - c133d69 (script copied aside)
     - ofe_top
     - ECO stage on route-6 with clock chains through clock gates and shared buffers and the capture-register steps (258 swaps), flow's extraction only, in a scratch variant (runs/ofe_top_eco.rst)
     - -2.6 (flow)
     - -2.6 (flow)
     - +1.9 at SS, +2.0 at TT, -3.2 at FF (flow)
     - 0
     - 0 router violations
     - as final-4 (SLVT 11.3%)
   * - route-7
     - a311bea (resumed from db17377)
     - ofe_top
     - make signoff in a fresh clone, NUM_CORES=12: placement, clock stage (sinks 721.5 to 820.0 ps, 3,535 balance cells, setup -3.2, hold +1.4, as cts-7), global route and detailed route after seven passes (38,898, 4,988, 3,277, 80, 14, 14, 0) in 1 h 36 min, as route-6
     - not recorded
     - not recorded
     - +1.4 (clock stage)
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - final-7
     - c133d69
     - ofe_top
     - top-eco-3 on route-7 (the same 258 swaps as the trial), fill, extraction, GDS and the routed report, whole sign-off run in the same make signoff: SIGNOFF OPEN, 25 passed, size, slack, clocks and electrical open on their pending rows (runs/ofe_top_eco.rst)
     - -2.6 (flow), -1.4 (sign-off)
     - -2.6 (flow), -1.4 (sign-off)
     - sign-off: met at SS, -0.7 at TT, -4.0 at FF; shift mode -11.9 / -8.3 / -8.3
     - 0
     - 0 router violations; sign-off drc passed
     - 24,165 (196,156 cells, SLVT 11.3%)
   * - top-eco-4
     - 7c7e747
     - ofe_top
     - make NUM_CORES=12 signoff-ofe_top in the clean clone's build with the shift-mode list and the insertion step after top-eco-3's swaps on route-7: 5 driver clones, 1 input buffer moved 63.8 um, 21 delay cells; the incremental detailed route checked the whole die (963 router markers after its first pass, 771 after its second) and stopped in its third with DRT-1231 on an untouched net; stage failed after 75 min, no layout (runs/ofe_top_eco.rst)
     - -1.6 (step's session, before routing)
     - -1.6 (step's session)
     - +3.3 at SS, +5.0 at FF, +6.5 at TT (step's session, before routing)
     - not recorded
     - 771 router markers
     - not recorded
   * - top-eco-4b
     - f391f44 (script with the route stopped after two passes)
     - ofe_top
     - the insertion step by hand in a scratch variant of the clean clone's build on top-eco-3's database, NUM_CORES=12: 5 clones, 1 moved buffer, 21 delay cells, detailed route two passes in 47 min (963, 771 router markers: 765 spacings of untouched clock nets to the rails, 4 shorts and 2 cut spacings beside the new cells); sign-off's slack, clocks and electrical checks on the routed database without fill (runs/ofe_top_eco.rst)
     - -0.3 (sign-off)
     - -0.3 (sign-off)
     - sign-off: +3.7 at SS, +6.5 at TT, +2.1 at FF; shift mode -10.2 / -0.4 / met; slew met, clock slew 49.9 ps
     - not recorded
     - 771 router markers, not a sign-off candidate
     - not recorded
   * - final-8
     - b528480
     - ofe_top
     - make NUM_CORES=12 final-ofe_top and signoff-ofe_top in the clean clone's build on route-7: top-eco-3's 258 swaps, then the insertion step (5 clones, 1 moved buffer, 21 delay cells) with the clock tree's non-default rules taken off before its detailed route (153, 3, 1, 0 router markers in 38 min), fill, GDS; whole sign-off run: 25 passed, clocks and electrical failed only on their stale pending rows and passed with them removed (--only clocks,electrical); second whole run at edd7805: SIGNOFF OPEN, 27 passed, size and slack open (runs/ofe_top_eco.rst)
     - -2.3 (sign-off)
     - -3.8 (sign-off, 2 endpoints)
     - sign-off: +1.8 at SS, +6.5 at TT, +1.8 at FF; shift mode -10.2 / -0.7 / +1.8
     - 0
     - 0 router violations; sign-off drc passed
     - 24,169 (196,182 cells, SLVT 11.3%)
   * - cts-8
     - b528480 and the configuration inputs' pins about 1 um apart (not committed)
     - ofe_top
     - trial in the workspace's build: floorplan, placement and clock stage with the 34 pins of cfg_valid, cfg_ready and cfg_data in 0.285 to 0.33 of the north edge, the frozen order kept; the clock tree's latest sinks (the FFT input's registers) came at 916.3 ps against route-7's 777.0 ps, and the stage ended at setup -41.9 ps (TNS -408.5 ps) and hold -8.3 ps against -3.2 and +1.4 ps; stopped in its route stage, pin order unchanged
     - -41.9 (clock stage)
     - -408.5 (clock stage)
     - -8.3 (clock stage)
     - not run
     - not run
     - not recorded
   * - top-eco-6 trial
     - 39992fa (the step's timing, before the commit's last edits to its comments and to the moved buffer's early delay)
     - ofe_top
     - the insertion step's timing by hand in a scratch variant of the clean clone's build, on route-7 with top-eco-3's 258 swaps, cut off before legalization: 5 clones, 1 moved buffer, 17 delay cells at the inputs nearest their endpoints, each carrying the wire delay that its input lost; session setup 5.0 ps and hold 5.0 ps at worst (runs/ofe_top_eco.rst)
     - +5.0 (the step's session)
     - 0 (the step's session)
     - +5.0 (the step's session, both modes through the shift-mode targets)
     - not run
     - not run
     - not recorded
   * - final-9
     - 39992fa
     - ofe_top
     - make NUM_CORES=12 final-ofe_top and NUM_CORES=10 signoff-ofe_top in the clean clone's build on route-7: top-eco-3's 258 swaps, then the insertion step (5 clones, 1 moved buffer, 17 delay cells) and its detailed route (139, 7, 8, 0 router markers in 44 min), fill, GDS; whole sign-off run: SIGNOFF FAIL, 27 passed, slack failed only on its two pending rows (every timing item met), size open; signoff run --only slack at c4c71f4 with the rows out: PASS, 36 of 36; whole run at b7664d2: SIGNOFF OPEN, 28 passed, size open (runs/ofe_top_eco.rst)
     - +2.8 (sign-off)
     - 0 (sign-off)
     - sign-off: +5.1 at SS, +6.5 at TT, +1.8 at FF in both modes
     - 0
     - 0 router violations; sign-off drc passed
     - 24,168 (196,178 cells, SLVT 11.3%)
   * - top-eco-7 trial
     - 6c63cc0 with the partitions derated 10% late in the ECO's swap and insertion sessions (not committed)
     - ofe_top
     - the ECO and final stages' commands by hand in a variant of the clean clone's build on route-7, 12 threads: 287 swaps, 17 delay cells, 5 clones, 1 moved buffer, route 139, 7, 8, 0 markers; signoff run --only slack,clocks,electrical: setup +5.3 ps at SS, hold +5.1 / +6.5 / +1.8 ps in both modes; flat timing setup -11.9 ps on 7 port endpoints (final-9: -20.3 ps on 20), the 8 ring enables pass; whole sign-off run started, not finished at the record (runs/ofe_top_eco.rst)
     - +5.3 (sign-off)
     - 0 (sign-off)
     - sign-off: +5.1 at SS, +6.5 at TT, +1.8 at FF in both modes
     - 0
     - 0 router violations; sign-off drc not run
     - not recorded
   * - size-1
     - b7664d2 with ABC_AREA=1 (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: ABC's area script in place of its speed script; sign-off's count 135,180 cells against 110,410 (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - size-2
     - b7664d2 with the FFT's delay lines shifting through an inversion (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: alternate words of the flip-flop delay lines hold complemented data; sign-off's count 102,650 cells (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - size-3
     - size-2 with the rings' packing registers likewise, complemented lanes kept in the ring SRAMs (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: sign-off's count 105,700 cells, the rings 2,194 cells larger than final-9's for the restore on the read side; testbench passed (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - size-4
     - size-2 with the packing registers restored ahead of the SRAM write (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: sign-off's count 101,340 cells; testbench passed (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - size-5
     - size-3's RTL with SYNTH_HIERARCHICAL=0 (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: flat synthesis; sign-off's count 93,473 cells, with 732 flip-flops that the design duplicates on purpose merged (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - size-6
     - b7664d2 with SYNTH_HIERARCHICAL=0 (not committed)
     - ofe_top
     - synthesis in a scratch build, counted by signoff run --only size: flat synthesis of the unchanged RTL; sign-off's count 99,729 cells, 732 flip-flops merged as in size-5 (runs/ofe_top_size.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - eco-3
     - 1125ba1's RTL, scripts of ff7ef74
     - ofe_antenna
     - make views-ofe_antenna NUM_CORES=8 in an empty build: synthesis to the hold ECO, final and views; detailed route clean after eight passes (4,224 to 0 markers) in 2 h 28 min; make stage's sign-off run failed only record (cells 19,658 against 19,134, wire length 75,809 against 73,827 um); whole run again with --record (runs/ofe_antenna_eco_3.rst)
     - +4.1 (flow), +12.3 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0 (global route)
     - 0 router violations; sign-off drc passed
     - 3,245 (19,658 cells at synthesis)
   * - place-12
     - 1125ba1's RTL, scripts of ff7ef74
     - ofe_top
     - make NUM_CORES=10 final-ofe_top in this machine's empty build, on eco-3's views (slow view with 60 ps at core_clk): synthesis 110,592 cells (sign-off's count), floorplan (outline 735.0 x 409.0 um, channels 6.02 um), placement in 1 h; make report-ofe_top; continued as cts-9
     - -45.3 (FFT stall flag to stage 6's event counter, placement buffers)
     - -566.5
     - -29.1
     - 0 (placed global route)
     - not run
     - not recorded
   * - cts-9
     - 1125ba1's RTL, scripts of ff7ef74
     - ofe_top
     - the clock stage of place-12's make run (49 min): tree balanced to 828.2 ps at the FFT input's pair_bus and group_bus registers (cts-7: 777.0 ps), 1,751 clock buffers and 1,203 clock loads inserted, setup repair from -122.8 ps and hold repair; continued as route-8
     - -20.3 (clock stage)
     - -257.9 (clock stage)
     - -38.6 (clock stage)
     - not run
     - not run
     - not recorded
   * - route-8
     - 1125ba1's RTL, scripts of ff7ef74
     - ofe_top
     - the route stage of place-12's build, resumed on cts-9 by make NUM_CORES=12 final-ofe_top: global route without overflow (212,885 nets, 1,676,623 um, M2 at 16.0% of its capacity), detailed route clean after ten passes (44,847, 6,336, 4,275, 158, 55, 36, 7, 5, 5, 0 router markers) in 3 h 43 min on 12 threads, 33.6 GB at peak (route-7: seven passes from 38,898 in 1 h 36 min); extracted by the flow: the worst setup paths end at FFT stage 6's written flags, launched by the stage's delay-line registers at 883.6 ps of clock latency and captured at 729.3 ps; hold -42.0 ps at SS (cfg_data into u_cfg_decoder/clear_ok), -23.5 ps at TT, -17.1 ps at FF on 99 endpoints; the ECO stage's swaps (340, SLVT share 11.9%) left setup -13.9 ps on 2 endpoints (u_cfg_decoder/commit_ok and commit_taken from cfg_data, clocked at 717.9 ps against the port budget's reference register at 829.1 ps) and hold -27.4 ps at SS, -15.4 ps at TT, -9.8 ps at FF on one endpoint each, and its insertion step stopped in the driver-clone loop with a Tcl domain error on an arrival that no path reaches (mended at 12072d8; run again from its start: the same 340 swaps, 3 driver clones, two of them on scan_en buffer nets that the functional mode leaves untimed, and 13 delay cells, after which the flow read setup -13.7 ps and hold -3.9 ps at SS, +2.2 ps at TT, +3.7 ps at FF; its incremental detailed route stopped in its first pass with DRT-1231 at the scan enable pin of g_ring[0].u_ring/pack_low[111], and the stage failed after 4,663 s); picture runs/ofe_top_routed.png of the routed database before the ECO stage
     - -93.4 (flow's extraction, 45 endpoints)
     - -1,457.3 (flow's extraction)
     - -42.0 (flow's extraction)
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - place-13
     - f624756
     - ofe_top
     - make NUM_CORES=12 final-ofe_top in this machine's build on eco-3's views, started from synthesis on the RTL that rejects a short prefix of symbol 0 and opens no window in the 4 cycles from a frame start; placed in about 1 h 5 min, stopped in its clock stage when the machine was replaced, and its build was not kept
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
   * - eco-4
     - d70221e's RTL, scripts of 4574efb up to the route, ECO stage of 166ecf5 and 895c987
     - ofe_antenna
     - make NUM_CORES=12 views-ofe_antenna in an empty build on a new machine: die 77.976 x 78.03 um, detailed route clean after five passes (6,813 to 0 markers) in 47 min; the ECO stage's port-buffer swap failed twice (chain head 122 um from the port; open scan_in_buffered_0), then one HB1xp67 before the chain head, routed incrementally (runs/ofe_antenna_eco_4.rst); whole sign-off run with --record: SIGNOFF PASS, 26 checks
     - +14.4 (flow), +15.4 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0 (global route)
     - 0 router violations in the route stage; sign-off drc and routing passed
     - 3,239
   * - place-14
     - d70221e's RTL, scripts of 895c987
     - ofe_top
     - make NUM_CORES=11 final-ofe_top in this machine's build on eco-4's views, from synthesis (111,040 cells, buffers and ties aside, in sign-off's size count); plan 735.0 x 409.0 um with the 77.976 x 78.03 um partitions; placed in 58 min (make report-ofe_top: ideal clocks, global route without overflow, M2 at 12.48%, 1,394,991 um); continued as cts-10; picture runs/ofe_top_placed.png
     - -24.4 (placement)
     - -69.8 (placement)
     - -17.9 (placement, ideal clocks)
     - 0 (global route)
     - not run
     - not recorded
   * - cts-10
     - d70221e's RTL, scripts of 895c987
     - ofe_top
     - the clock stage of place-14's build, resumed by make NUM_CORES=13 final-ofe_top (43 min on 13 threads): tree balanced to 814.9 ps at FFT stage 10's multiplier output registers (cts-9: 828.2 ps), the partitions adding 231.0 ps inside; hold repair in three passes (42,875, 7,669 and 9 endpoints under the margin at their starts, 1,853 and 8,071 hold buffers in the first two), the third ending on the configuration decoder's layout_ok from cfg_data; continued as route-9
     - -25.8 (clock stage)
     - -142.4 (clock stage)
     - -21.5 (clock stage)
     - not run
     - not run
     - not recorded
   * - route-9
     - d70221e's RTL, scripts of 895c987, ECO insertion of 4fa1ab0
     - ofe_top
     - the route stage of the same make run: global route without overflow (209,700 nets, 1,659,606 um, M2 at 16.8% of its capacity), detailed route clean after six passes (41,617, 5,473, 3,564, 101, 1, 0 router markers) in 2 h 47 min on 13 threads, 33.1 GB at peak (route-8: ten passes in 3 h 43 min on 12); extracted in the ECO stage: setup -92.4 ps at SS on 39 endpoints, hold -25.4 ps at SS, -36.2 ps at TT and -66.8 ps at FF on 1,148 endpoints; the ECO stage's 853 swaps (SLVT share 10.7%) left setup -41.1 ps on 4 endpoints (u_cfg_decoder/commit_taken, commit_ok and clear_ok from cfg_data, clocked at 646.6 ps against the port budget's reference register, u_fft/g_stage[10].g_twiddle.u_coefficient/position[0], at 775.0 ps, and one ring clock gate enable at -0.2 ps) and hold -30.0 ps at FF on 24 endpoints (u_fft_input/pair_bus registers among them), +0.9 ps at SS and +5.0 ps at TT; its insertion step (4 driver clones, no input buffer moved, delay cells) was running when this table was written; picture of route-9 replaced by route-10's
     - -92.4 (flow's extraction, 39 endpoints); -41.1 after the swaps
     - not read
     - -66.8 (FF, flow's extraction); -30.0 after the swaps
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - place-15
     - d70221e's RTL, scripts of a18d79f (the decoder's cones mapped again after synthesis)
     - ofe_top
     - make NUM_CORES=12 final-ofe_top on a new machine's empty build, on eco-4's views rebuilt there (the same single ECO hold buffer as eco-4): 1.1104e+05 cells at synthesis (signoff run --only size); placed in 48 min (make report-ofe_top: ideal clocks, global route without overflow, M2 at 12.39%, 1,390,836 um); worst paths u_antenna7/ring_first to g_ring[7].u_ring/drop (-65.9 ps) and the reset to u_cfg_decoder/aligned_enabled[2] and [1] (-49.6, -44.5 ps); picture runs/ofe_top_placed.png; runs/ofe_top_current_rtl.rst
     - -65.9 (placement)
     - -834.1 (placement)
     - -18.1 (placement, ideal clocks)
     - 0 (global route)
     - not run
     - not recorded
   * - cts-11
     - d70221e's RTL, scripts of a18d79f
     - ofe_top
     - the clock stage of the same make run (35 min on 12 threads): tree balanced to 831.1 ps at u_fft_input/pair_bus[174] (cts-10: 814.9 ps), the partitions adding 231.0 ps inside and delayed by 236 to 428 ps; setup repair left u_cfg_decoder/clear_ok the worst endpoint within the 20 ps margin; hold repair in three passes (43,167, 7,389 and 76 endpoints under the margin at their starts); continued as route-10
     - -36.7 (clock stage)
     - -142.9 (clock stage)
     - +10.7 (clock stage)
     - not run
     - not run
     - not recorded
   * - route-10
     - d70221e's RTL, scripts of a18d79f
     - ofe_top
     - the route stage of the same make run: global route without overflow (M2 at 16.63% of its capacity, 1,654,006 um, 8 min), detailed route clean after five passes (41,414, 5,228, 3,804, 114, 0 router markers) in 1 h 38 min on 12 threads, 32.1 GB at peak; extracted in the ECO stage: setup -104.9 ps at SS on 39 endpoints, hold -31.1 ps at SS, -27.9 ps at TT and -59.9 ps at FF (94 endpoints); the ECO stage's 376 swaps (117 clock chain, 77 setup, 12 launch clock, 148 hold, 15 hold capture, 7 slew; SLVT share 10.8%) left setup +5.2 ps at SS with no endpoint under 0 and hold -1.3 ps at SS, -0.2 ps at TT and -41.6 ps at FF (23 endpoints); its insertion step went on as final-10; picture runs/ofe_top_routed.png of the routed database before the ECO stage
     - -104.9 (flow's extraction, 39 endpoints); +5.2 after the swaps
     - not read
     - -59.9 (FF, flow's extraction); -41.6 after the swaps
     - 0 (global route)
     - 0 router violations
     - not recorded
   * - final-10
     - d70221e's RTL, scripts of a18d79f, ECO insertion of bda3f6a
     - ofe_top
     - route-10's ECO stage in the same make run: 4 driver clones (clkbuf_leaf_37_core_clock's at its one far pin), 83 delay cells for hold and 14 at 11 groups of scan enable pins, incremental route clean after one DRT-1231 retry; the step's own timing setup +5.2 ps at SS, hold +5.7 / +7.7 / +3.0 ps at SS / TT / FF; fill, GDS, make views-ofe_top and make handoff; signoff run --only slack,clocks,electrical -j 8: electrical and clocks PASS, slack FAIL (31 of 36): setup -57.1 ps at SS on 19 endpoints of ring 2 (launch through the clone, whose input wire put 20.6 fF on a BUFx2 balance buffer), hold -15.9 ps at SS and -12.8 ps at FF; the rest of sign-off not run; build lost with its machine (runs/ofe_top_current_rtl.rst)
     - -57.1 (sign-off)
     - not read
     - sign-off: -15.9 at SS, -12.8 at FF
     - 0
     - 0 router violations; sign-off drc not run
     - not recorded
   * - final-11
     - d70221e's RTL, scripts of 476e74c
     - ofe_top
     - make NUM_CORES=12 views-ofe_antenna (44 min; eco-4 again, make NUM_CORES=3 signoff-ofe_antenna: SIGNOFF PASS, 27 checks) and make NUM_CORES=12 final-ofe_top on a new machine's empty build: synthesis, placement, clock stage and route repeat place-15, cts-11 and route-10 figure for figure (placement -65.9 ps, TNS -834.1 ps, hold -18.1 ps; tree at 831.1 ps, -36.7 / +10.7 ps; route 41,414, 5,228, 3,804, 114, 0 router markers in 1 h 38 min); ECO stage: the same 376 swaps (setup +5.2 ps at SS, hold -41.6 ps at FF), 4 driver clones placed by 476e74c's rule (clkbuf_leaf_37_core_clock's beside its driver), 1 cell sized, 83 delay cells for hold and 14 at 11 groups of scan enable pins; the step's own timing setup +5.2 ps at SS, hold +5.7 / +7.7 / +3.0 ps at SS / TT / FF; incremental route clean after one DRT-1231 retry; final stage, GDS, make views-ofe_top and make handoff; the flow's routed report setup -10.3 ps at SS (u_cfg_decoder/layout_ok from cfg_data[7]), hold -12.8 ps at FF (u_fft_input/pair_bus[132]); make signoff from a clean checkout of commit 38da9c7, which builds this layout: slack fails (setup -9.8 ps at SS on 3 endpoints, hold -12.8 ps at FF on 1 in both modes) and record fails (wire length 1.3562e+06 um against 1.3169e+06), no other item fails outside the pending rows
     - -9.8 (sign-off)
     - -26.9 (sign-off)
     - -12.8 (FF, sign-off, both modes)
     - 0 (global route)
     - 0 router violations (ECO route)
     - not recorded
   * - final-12
     - d70221e's RTL, scripts of commit 373ad3d (8204b35 changes comments only)
     - ofe_top
     - make NUM_CORES=12 views-ofe_antenna and route-ofe_top at b4c785a on a new machine's empty build (partition eco-4 again, SIGNOFF PASS, 27 checks; top synthesis to route as final-11, figure for figure), make eco-ofe_top (the same 376 swaps and insertion as final-11), make touch-ofe_top (21 threshold-voltage swaps) and make final-ofe_top to GDS; whole sign-off (signoff run signoff/ofe_top.toml -j 8 --record at 373ad3d): SIGNOFF OPEN, 28 checks passed, size open; make checks-ofe_top: scan shift, Gray buses, SLVT share and channels pass, flat timing fails (setup -14.6 ps at SS, hold -4.7 ps at FF, core_clk tree 892.7 ps and 151.4 ps of skew at SS); make views-ofe_top and make handoff wrote every view
     - +1.03 (sign-off)
     - 0 (sign-off)
     - +1.06 (sign-off, both modes)
     - 0 (global route)
     - 0 (sign-off drc and routing passed)
     - 24,518 (sign-off)

Records of the runs that decided something are in the .rst files beside
this table.
