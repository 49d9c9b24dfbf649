Top timing ECO by threshold-voltage swaps (top-eco-1 to top-eco-3)
==================================================================

final-4 missed setup by 76.0 ps at SS and hold by 28.0 ps at FF in its
sign-off run, and the routed top had no repair after the clock stage. A
detailed route started on a routed database processes the whole die and did
not converge on the partition (runs/ofe_antenna_eco_2.rst), so the top's ECO
changes no wire. The three threshold voltages of an ASAP7 cell share one
footprint and one set of pin shapes and differ only in the implant layers,
so the ECO stage (``flow/scripts/top_eco.tcl``, between route and final)
swaps cells between RVT, LVT and SLVT and nothing else.

Causes on final-4
-----------------

The flow's extraction of route-6 read the same worst slacks as sign-off
(setup -76.0 ps, hold -27.4 ps at SS and -28.0 ps at FF). The misses fell
into four groups:

- 508 of the 538 FF hold misses were the write data pins of six ring SRAMs.
  Each SRAM's clock passes a chain of seven to nine RVT balance buffers of
  its own, which put it 88 ps after the ring's write registers at FF. On
  ring 2's bank 1, swapping that chain to LVT took the write data from
  -28.0 to -2.8 ps at FF, and to SLVT +10.4 ps, while its setup at SS went
  from 192.0 to 131.3 and 98.2 ps.
- The ring read serializers (ring 6, -76.0 ps) ran through an RVT BUFx16f,
  AO32x1 and OR4x1 at 76.8, 136.6 and 173.4 ps.
- The rings' ``u_pack_high_gate`` enables (8 endpoints, -58.8 ps) come from
  the partitions' ``ring_carrier`` outputs, whose clock feed holds nine RVT
  balance buffers, through a BUFx2 at a fanout of 27.
- The configuration decoder's registers behind ``cfg_data`` (5 endpoints,
  -30.3 ps) are clocked at 623.5 ps against the ports' mean arrival of
  745.3 ps, through ten RVT balance buffers. A later clock needs a slower
  cell than RVT, so a swap cannot help there.

ECO
---

The stage extracts the routed wires in a session of its own, then loads
them at SS, FF and TT and takes five passes. Every swap is tried, timed and
kept only if its endpoint gains and the other check of every path through
the changed cells stays within 5 ps of its limit (or no worse than before);
the list of swaps is written to the stage's reports. top-eco-2, the stage
as committed, reads::

  ECO: 148 clock chain swaps        (hold: capture clocks sped up)
  ECO: 34 setup swaps               (data paths sped up)
  ECO: 16 launch clock swaps        (setup: launching clocks sped up)
  ECO: 51 hold swaps                (data paths slowed)
  ECO: 4 slew swaps                 (drivers of pins over the slew limit)
  ECO: 253 swaps, SLVT share 11.3%
  ECO: worst setup -76.0 -> -2.6 ps, worst hold -28.0 -> -10.3 ps

78 of the clock chain swaps are in the six ring SRAMs' clocks. Of the
launch clock swaps, seven are in partition 0's clock feed, three, two, one
and one in those of partitions 1, 2, 4 and 6, and two above ring 4's read
serializer. The stage takes about eight minutes, most of it reading the
database and parasitics, and two runs of it gave the same list of swaps.

top-eco-1 and the constraints
-----------------------------

The first run, top-eco-1, timed the routed wires with the SDC that the
flow writes, which fixes the register whose clock stands for the mean
arrival in the ``out_`` and ``cfg_`` port delays as the one chosen at the
clock stage (``g_ring[2].u_ring/pack_low[46]``). Sign-off chooses it again
on the routed tree (``u_fft/u_generator/entry_512[21]``). The flow then read
the configuration decoder's setup at -30.4 ps where sign-off read -3.8 ps,
and its port hold at +6.3 ps where sign-off read -11.7 ps at SS. top-eco-1
went through the final stage (final-5) and a sign-off run, which was
stopped once its timing had run::

  fail setup/func/SS: -0.003784 ns ... cfg_data[1] to u_cfg_decoder/commit_taken; 1 of 55981
  fail hold/func/SS:  -0.011727 ns ... cfg_data[26] to u_cfg_decoder/clear_ok; 2 of 55972
  fail hold/func/TT:  -0.00539 ns ... cfg_data[26] to u_cfg_decoder/clear_ok; 3 of 55972
  fail hold/func/FF:  -0.010912 ns ... out_ready to u_out_fifo/select; 11 of 55972
  fail hold/shift/SS: -0.023747 ns ... cfg_data[26] to u_cfg_decoder/clear_ok; 4 of 78866
  fail slew/func/FF: 9 pins over; worst g_ring[7].u_ring/_3434_/A 0.3247 ns

The stage now reads the project's constraints again once the parasitics
are in, and its starting figures on route-6 equal final-4's sign-off (setup
-76.0 ps on 13 endpoints, hold -27.4 ps at SS on 11, -21.8 ps at TT on 16,
-28.0 ps at FF on 543 against sign-off's 542).

.. list-table:: Flow's extraction, 5% OCV, constraints read on the routed tree
   :header-rows: 1

   * - Item
     - route-6 (final-4)
     - after top-eco-2
   * - Setup, SS
     - -76.0 ps, 13 endpoints
     - -2.6 ps, 1 endpoint (configuration decoder)
   * - Hold, SS
     - -27.4 ps, 11 endpoints
     - +1.9 ps
   * - Hold, TT
     - -21.8 ps, 16 endpoints
     - -0.8 ps, 1 endpoint
   * - Hold, FF
     - -28.0 ps, 543 endpoints
     - -10.3 ps, 7 endpoints
   * - SLVT share
     - 11.3%
     - 11.3%

The FF hold misses left are scan hops between rings (``pack_high`` of one
ring to ``write_sample`` of the next), whose launching register is already
RVT, whose path holds no other cell and whose capture clock comes from a
clock gate, so no swap reaches them. The stage works in the functional
mode only. The shift mode times the same port paths against scan_clk,
where top-eco-1's sign-off read hold 12 ps shorter than in the functional
mode.

Sign-off (final-6)
------------------

final-6 is top-eco-2 through the final stage's commands (fill,
extraction, GDS and routed report), run by hand in a scratch variant of
the flow, because the top's stage stamps still name cts-6's inputs. Its
layout picture is that of final-4, since no shape but the implant layers
changed.

The whole sign-off run with --record (``-D results`` on the variant's
results) ended in SIGNOFF OPEN: 25 checks passed, among them DRC, LVS,
equivalence, gate-level simulation, mutants, crossings, power, IR drop,
macros, routing and levels, and size, slack, clocks and electrical were
open, each on its pending row::

  fail setup/func/SS: -0.002058 ns ... cfg_data[1] to u_cfg_decoder/commit_taken; 1 of 55981
  fail hold/func/TT: -0.000825 ns ... g_ring[0].u_ring/pack_high[212]/QN to g_ring[1].u_ring/write_sample[1]/SI; 1 of 55972
  fail hold/func/FF: -0.010294 ns ... same path; 7 of 55972 endpoints miss, by 0.04273 ns in all
  fail hold/shift/SS: -0.01026 ns ... cfg_data[26] to u_cfg_decoder/commit_ok; 3 of 78866
  fail hold/shift/TT: -0.006323 ns ... cfg_data[26] to u_cfg_decoder/commit_ok; 3 of 78866
  fail hold/shift/FF: -0.011848 ns ... out_ready to u_out_fifo/select; 10 of 78866
  fail slew/func/FF: 9 pins over; worst g_ring[7].u_ring/_3434_/A 0.3247 ns (at most 0.32)
  fail slew/func/TT: 73.23 ps (at most 60), u_fft_input/fft_tag[14]/CLK; 12 of 22748 pins over
  SIGNOFF OPEN ofe_top (not signed off): 25 passed; open: size, slack, clocks, electrical

.. list-table:: Sign-off, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-4
     - final-6
   * - Setup, SS
     - -76.0 ps, 13 endpoints, TNS -0.35 ns
     - -2.1 ps, 1 endpoint
   * - Hold, functional mode, SS / TT / FF
     - -27.4 / -21.8 / -28.0 ps (542 at FF)
     - met / -0.8 / -10.3 ps (7 at FF)
   * - Hold, shift mode, SS / TT / FF
     - alike the functional mode
     - -10.3 / -6.3 / -11.8 ps, port paths
   * - Slew over the limit
     - 3 pins at SS, 15 at FF
     - 9 pins of one net at FF
   * - Clock slew, TT
     - 74.0 ps on 12 pins
     - 73.2 ps on 12 pins
   * - IR drop, VDD / VSS
     - 1.57% / 1.76%
     - 1.57% / 1.90%
   * - Verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF OPEN, 25 passed

The project's own checks on final-6: scan shift through all 24 chains
passes (53,020 flops), the Gray buses pass at SS and FF (46.2 ps of skew
and 250.2 ps of delay at most at SS), the SLVT share is 11.3% and the
channels are 6.02 um. Flat timing first read hold -31.2 ps at FF on
partition outputs into ring registers, where sign-off's views read
+25.2 ps: sta annotates a net across a partition's pin with one side's
parasitics only, and ring_valid of partition 3 drove 1.5 fF instead of
21.8 fF. The check now joins both sides of those 1,480 nets
(``scripts/flat_spef.py``) and reads setup -25.7 ps at SS on the
configuration ports, hold -14.9 ps at FF (``out_ready`` to the output
FIFO), and core_clk at 674.6 to 815.3 ps at SS and 403.4 to 510.4 ps at
FF.

Not done: the shift mode is not timed by the stage, whose swaps are judged
in the functional mode alone, and the port paths that miss there need a
change of the clock stage (the configuration decoder's registers are
clocked 122 ps early) or a cell added in the route. The register chosen
for the mean clock arrival is fixed in the SDC that the clock stage writes,
on placement parasitics, and the route stage reads it as it is; reading the
constraints again after global route is left for the next rebuild.

top-eco-3: clock gates and capture registers
--------------------------------------------

final-6's functional hold misses at FF were seven scan hops between rings.
On the worst, ``g_ring[0].u_ring/pack_high[212]`` to
``g_ring[1].u_ring/write_sample[1]``'s scan input, the launching clock
reached 398.3 ps and the capture clock 482.6 ps at FF, 85 ps apart, and
the data path holds no cell. The capture clock passes five RVT balance
buffers above ring 1's ``u_sample_gate``, which top-eco-2 did not reach,
because its clock chains stopped at the first net with more than one sink
and left clock gates out.

The stage of commit c133d69 follows a clock chain up through clock gates
and shared buffers as long as at most 300 sinks lie below the cell, and
holds every one of those sinks to the same margins: their setup checks and
the hold of the paths that they launch. A new pass then steps a capture
register that still misses to another threshold voltage. A register's
setup and hold times move by a few ps with it, on the scan inputs of ring
registers towards RVT (``pack_low[42]`` of ring 1 from -8.7 to -6.9 ps) and
on the output FIFO's ``select`` towards LVT (-6.6 to -3.2 ps at FF). The
setup pass of this kind runs after the clock swaps, because those move the
register that the port delays refer to. Run on route-6 in a scratch
variant, with the script copied aside::

  ECO: 185 clock chain swaps
  ECO: 34 setup swaps
  ECO: 16 launch clock swaps
  ECO: 0 setup capture swaps
  ECO: 16 hold swaps
  ECO: 3 hold capture swaps
  ECO: 4 slew swaps
  ECO: 258 swaps, SLVT share 11.3%, list in .../5_4_eco_swaps.rpt
  ECO: worst setup -76.0 -> -2.6 ps, worst hold -28.0 -> -3.2 ps

.. list-table:: Flow's extraction of route-6, 5% OCV
   :header-rows: 1

   * - Item
     - after top-eco-2
     - after top-eco-3
   * - Setup, SS
     - -2.6 ps, 1 endpoint
     - -2.6 ps, 1 endpoint (``u_cfg_decoder/commit_taken``)
   * - Hold, SS / TT
     - +1.9 / -0.8 ps
     - +1.9 / +2.0 ps
   * - Hold, FF
     - -10.3 ps, 7 endpoints
     - -3.2 ps, 1 endpoint (``out_ready`` to ``u_out_fifo/select``)

On sign-off's parasitics of final-6, the configuration decoder's
``commit_taken`` read -0.3 ps after top-eco-3 and +2.3 ps with that register
swapped to SLVT, but the stage's own extraction, with the TT corner, rejects
that swap, and the miss stays. The shift mode is still not timed by the
stage. An attempt to time both modes in one session, with the timer's
``read_sdc -mode`` and ``define_scene``, did not switch back to the first
mode once a second one was read, so it was dropped. In the shift mode the
two port paths that miss (``cfg_data`` to the configuration decoder and
``out_ready`` to the output FIFO) are already RVT with hold buffers, so no
swap is left for them; they need the clock stage to clock their registers
nearer the mean arrival.

One trial failed with ``[ERROR STA-0341] incomplete command at end of
file`` after its script had been changed in place while it ran, although
both versions of the script are complete. Trials now run on a copy of the
script.

top-eco-3 was not signed off on route-6. It ran in the rebuild of
``make signoff`` below.

make signoff (final-7)
----------------------

``make signoff NUM_CORES=12`` ran in a fresh clone with an empty build
folder. The partition's stages from synthesis to its views and the top's
synthesis and floorplan ran at commit db17377; the run was stopped there
and resumed at a311bea, whose stage inputs are the same, and the clone was
moved to c133d69, which changes the ECO script alone, while the top was in
detailed routing, so the ECO stage ran that commit's script. The partition
came out as eco-2 and signed off again (SIGNOFF PASS, 26 checks, setup
+15.9 ps, hold +2.9 ps, wire length 73,827 um). The top's clock stage gave
cts-7's figures (sinks 721.5 to 820.0 ps, 3,535 balance cells, setup
-3.2 ps, hold +1.4 ps), and its detailed route cleared the same markers in
the same seven passes as route-6 (38,898 to 0, 1 h 36 min on 12 threads).
The ECO stage then made exactly the 258 swaps of the trial above. The
top's sign-off run reads::

  fail cells: 1.1041e+05 cells (at most 57000), buffers and ties aside; 38000 planned
  fail slew/func/FF: 9 pins over; worst g_ring[7].u_ring/_3434_/A 0.3247 ns (at most 0.32) (and slew/shift/FF alike)
  fail setup/func/SS: -0.001386 ns ... cfg_data[1] to u_cfg_decoder/commit_taken; 1 of 55981 endpoints miss
  fail hold/func/TT: -0.000692 ns ... cfg_data[26] to u_cfg_decoder/commit_ok; 1 of 55972 endpoints miss
  fail hold/func/FF: -0.003955 ns ... out_ready to u_out_fifo/select; 1 of 55972 endpoints miss
  fail hold/shift/SS: -0.011899 ns ... cfg_data[26] to u_cfg_decoder/commit_ok; 3 of 78866 endpoints miss
  fail hold/shift/TT: -0.008316 ns ... cfg_data[26] to u_cfg_decoder/commit_ok; 2 of 78866 endpoints miss
  fail hold/shift/FF: -0.008329 ns ... out_ready to u_out_fifo/select; 3 of 78866 endpoints miss
  fail slew/func/TT: 73.23 ps (at most 60), u_fft_input/fft_tag[14]/CLK; 12 of 22748 pins over (and slew/shift/TT alike)
  SIGNOFF OPEN ofe_top (not signed off): 25 passed; open: size, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Sign-off, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-6 (top-eco-2)
     - final-7 (top-eco-3)
   * - Setup, SS
     - -2.1 ps, 1 endpoint
     - -1.4 ps, 1 endpoint
   * - Hold, functional mode, SS / TT / FF
     - met / -0.8 / -10.3 ps (7 at FF)
     - met / -0.7 / -4.0 ps (1 each)
   * - Hold, shift mode, SS / TT / FF
     - -10.3 / -6.3 / -11.8 ps
     - -11.9 / -8.3 / -8.3 ps
   * - Slew over the limit
     - 9 pins of one net at FF
     - the same 9 pins, in both modes
   * - Clock slew, TT
     - 73.2 ps on 12 pins
     - 73.2 ps on 12 pins
   * - Verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF OPEN, 25 passed

Every failing item matched a row of the pending list, which the run read
at c133d69 with final-6's figures, so the verdict is SIGNOFF OPEN. The rows
now carry final-7's figures.
The functional misses left are two port paths: ``cfg_data[26]`` to the
configuration decoder's ``commit_ok`` at TT and ``out_ready`` to the output
FIFO's ``select`` at FF. In the shift mode the
``cfg_data`` path lost 1.6 ps at SS and 2.0 ps at TT against final-6, and
the ``out_ready`` path gained 3.5 ps at FF. The stage does not time that
mode, and its clock swaps move the clock arrivals that the port delays
refer to, so such changes go unseen until sign-off.


The run's own checks of final-7 passed the scan shift through all 24
chains (53,020 flops) and failed flat timing at SS (setup -25.4 ps on 16
endpoints, core_clk 674.6 to 815.3 ps), at which point the checks target
stopped, so ``make signoff`` ended with ``signoff: failed:
checks-ofe_top``. The target's remaining commands were then run by hand on
the same build: flat timing at FF (hold -12.9 ps on 6 endpoints, core_clk
403.4 to 510.4 ps), the Gray buses at SS and FF (pass, 46.2 ps of skew and
250.2 ps of delay at most) and the physical check (pass, SLVT 11.4%,
channels 6.02 um). The fast-corner Gray report was given a parasitics
folder of its own, so as not to rewrite the files that the flat run was
reading. The checks targets now run every check and fail at the end.

top-eco-4: insertion and an incremental route
---------------------------------------------

final-7's open items need cells or wires that a swap cannot give: the
shift-mode hold of the configuration decoder's and the output FIFO's port
paths, whose data paths are RVT with hold buffers already; the setup of
``cfg_data[1]`` to ``commit_taken``, which spends 40 ps at SS on the port's
61 um wire to a buffer that the placer put beside the decoder; the clock
slew of three leaf nets (``u_fft_input``'s tag clock, two leaves of ring 4's
read clock, one core_clk leaf) and the slew of one data net
(``g_ring[7].u_ring/place39422``, 60 of its 98 pins), all at pins at the
far end of a long wire. ``flow/scripts/top_eco_shift.tcl`` and
``flow/scripts/top_eco_insert.tcl`` add two steps after the swaps, run by
``make eco-ofe_top TOP_ECO_INSERT=1``:

- a session in shift mode lists the endpoints under 5 ps of hold there (12
  endpoint corners on top-eco-3: ``commit_ok`` -11.7 ps, ``clear_ok``
  -8.8 ps, ``layout_ok`` -3.0 ps at SS, ``select`` -8.4 ps at FF among
  them). A port path's slack in shift mode stood 12.1 ps (SS), 7.6 ps (TT)
  and 4.4 ps (FF) below the functional mode's on every such endpoint, the
  scan clock's input buffers seen under 5% OCV, so the insertion step gives
  each listed endpoint a functional-mode target;
- the insertion step clones the driver of each net whose far pins break a
  slew limit and hangs those pins on the clone at their centre, moves an
  input buffer next to its port where a setup path under the margin starts
  there, and adds delay cells (BUFx2 as RVT, LVT or SLVT) at the data input
  with the most setup slack on the short path of each endpoint short of
  its target, then legalizes the new cells among the locked ones and routes
  the changed nets incrementally.

The step's own timing, on the extracted route-7 wires after top-eco-3's
swaps (equal to sign-off's parasitics of final-7: setup -1.6 ps, hold
+0.4 / -4.0 / +0.9 ps at SS / FF / TT): five clones, whose far pins arrive
later by the old wire's delay plus the clone's (the clone's cell delay is
scaled in the session to stand for the unrouted wire to its input: 16.8 to
89.1 ps of wire, 23.8 to 49.0 ps of clone); one input buffer moved 63.8 um
(``input223``, to ``cfg_data[1]``'s pin, whose paths had 32.3 ps of hold);
21 delay cells, after which hold reads +3.3 / +5.0 / +6.5 ps at SS / FF /
TT in the functional mode. ``commit_ok`` and ``clear_ok`` stayed 13.7 and
10.8 ps short of their shift-mode targets, since no pin on their short
paths has the 17 ps of setup slack that the smallest cell and the margin
need: their short and long paths share the decoder's last gates, and each
``cfg_data`` bit's window between setup and shift-mode hold is 6 to 8 ps
wide. The session does not see the moved buffer's gain (its wires keep
their old parasitics).

The detailed route, started on the routed database, does not stay with the
changed nets: it checks the whole die again. In the make run at 7c7e747
(NUM_CORES=12, 36 GB) its first pass took 32 minutes and left 963 router
markers, as in an earlier trial with other cells, so they do not come from
the changes; the second took 11 minutes and left 771; the third stopped
after a minute with ``[ERROR DRT-1231] Pin
g_ring[6].u_ring/g_slot_tag[4].tag[7]/SI does not have access point``, on a
net that the step did not touch. The stage failed after 75 minutes. As on
the partition (runs/ofe_antenna_eco_2.rst), the router reads markers in
routing that the route stage had left at 0 and that sign-off's DRC passed.
The insertion is therefore off by default, and the stage runs the
extraction and the swaps as at c133d69, which rebuilds final-7.

A second trial ran the same step in a scratch variant of the clean clone's
build, on top-eco-3's swapped database, with the detailed route stopped
after its second pass (``-droute_end_iter 1``; the committed script stops
after the third). The passes took 47 minutes (963 and 771 router markers,
the same counts as in the make run) and the layout was written. Of the 771
markers, 765 are metal spacings on M1 and M2, nearly all between clock
nets that the step did not touch (``clknet_0_g_ring[1].u_ring/...tag_clk``
among them) and the supply rails; 4 shorts and 2 cut spacings lie beside
the new cells in ring 4 (a delay cell's net against ``_0966_``, the read
clock clone's net against ``net38506``), which are the step's own and
which a finished route would have to clear. This layout is not a sign-off
candidate.

Sign-off's timing checks were run on it to judge the cells (``signoff run
--only slack,clocks,electrical`` with ``-D results`` on the variant, its
routed database given as the final one, so without the final stage's
density fill)::

  fail setup/func/SS: -0.000341 ns ... cfg_data[0] to u_cfg_decoder/commit_taken; 1 of 55981
  fail hold/shift/SS: -0.010229 ns ... cfg_data[23] to u_cfg_decoder/commit_ok; 3 of 78866
  fail hold/shift/TT: -0.000437 ns ... cfg_data[23] to u_cfg_decoder/commit_ok; 1 of 78866
  electrical: 13 of 14 items passed; the one left is the pending row, under which nothing fails
  clocks: 10 of 11 items passed (clock slew 49.87 ps at TT, u_fft_input/group_antenna[0]);
    the one left is the pending row, under which nothing fails

.. list-table:: Sign-off's timing checks, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-7 (top-eco-3)
     - trial layout (top-eco-3 and the insertion, route unfinished)
   * - Setup, SS
     - -1.4 ps, ``cfg_data[1]`` to ``commit_taken``
     - -0.3 ps, ``cfg_data[0]`` to ``commit_taken``
   * - Hold, functional mode, SS / TT / FF
     - met / -0.7 / -4.0 ps
     - +3.7 / +6.5 / +2.1 ps
   * - Hold, shift mode, SS / TT / FF
     - -11.9 / -8.3 / -8.3 ps
     - -10.2 / -0.4 ps / met
   * - Slew
     - 9 pins at FF up to 0.3247 ns
     - met at every corner (0.3105 ns at SS, 0.248 ns at FF at most)
   * - Clock slew, TT
     - 73.2 ps on 12 pins
     - 49.9 ps, met

The moved buffer took ``cfg_data[1]`` out of the worst paths, and the next
bit, ``cfg_data[0]``, misses by 0.3 ps. The clones cleared the slew and
the clock slew, and
the delay cells the functional hold and the shift-mode hold at FF. The
shift-mode hold at SS stays on ``commit_ok`` and ``clear_ok``, as the
step's own timing foretold.

A detailed route started once more on the top-eco-4b layout, with no
change at all, left 781 markers after its first pass (it was stopped in
the second), so the router's markers on the routed top are its own reading
of routing that the route stage had finished; the flagged clock nets carry
the clock tree's non-default rules (286 of the top's 5,617 clock nets do).
More passes do not bring it to zero, and the ECO's new nets need a route
that leaves the others alone.

top-eco-5 and final-8: the tree's non-default rules
---------------------------------------------------

Every one of the 765 metal spacings and both cut spacings that the router
read on top-eco-4b lay on a net with one of the clock tree's non-default
rules (``CTS_NDR_0`` to ``CTS_NDR_138``, on 286 nets, read from the
layout's database against the router's marker file). 641 of the metal
spacings had a rail (``VDD`` or ``VSS``) on the other side and 124 another
net; 760 of them were on M1 and M2, at the cells' clock pins. The rules keep each layer's width and double its spacing
(M2: 18 nm wide, 36 nm apart instead of 18 nm). The route stage had left
those wires at zero markers, and sign-off's DRC passed them on final-7;
started again on the routed database, the router judged them against the
doubled spacing beside the pins. The 4 shorts were the only markers off
those nets.

The insertion step now takes the rules off every net before its detailed
route (``flow/scripts/top_eco_insert.tcl``). No wire changes: widths are
the same, and the nets that the step reroutes get the technology's own
rules, which sign-off's DRC checks. The step runs by default from commit
b528480, with up to 8 repair passes.

In ``make NUM_CORES=12 final-ofe_top`` in the clean clone's build (route-7,
top-eco-3's 258 swaps, then the same 5 clones, 1 moved buffer and 21 delay
cells as top-eco-4, since the step repeats exactly), the log reads::

  ECO insert: non-default rules taken off 286 routed nets
  ECO insert: 27 new cells, 0 nets unrouted for the detailed router
  [INFO DRT-0199]   Number of violations = 153.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 06:44:09, elapsed time = 00:38:22, memory = 33032.14 (MB), peak = 36436.32 (MB)
  eco-ofe_top: done in 3649 s (4765c7f2fecd)
  final-ofe_top: done in 1011 s (d8c6130c8cf5)

The first pass's 153 markers were its own (17 shorts on M2, 18 on M6,
eolKeepOut and cut spacings) and the second pass cleared all but three.
The layout is final-8.

Sign-off's run on final-8 (``make NUM_CORES=12 signoff-ofe_top``, which
the make target counts as failed after 6,344 s, since the verdict is not
a pass)::

  SIGNOFF FAIL ofe_top (not signed off): 25 passed; failed: clocks, electrical; open: size, slack
  fail pending/*: nothing fails under the pending row ofe_top:electrical:*: remove the row
  fail pending/slew/*: nothing fails under the pending row ofe_top:clocks:slew/*: remove the row
  fail setup/func/SS: -0.002321 ns ... cfg_data[0] to u_cfg_decoder/commit_taken$_DFF_P_/D; 2 of 55981 endpoints miss
  fail hold/shift/SS: -0.0102 ns ... cfg_data[23] to u_cfg_decoder/commit_ok$_DFF_P_/D; 3 of 78866 endpoints miss
  fail hold/shift/TT: -0.000724 ns ... cfg_data[23] to u_cfg_decoder/commit_ok$_DFF_P_/D; 1 of 78866 endpoints miss

With the two rows taken out of tb/pending, ``signoff run --only
clocks,electrical`` on the same layout read ``PASS electrical 13 of 13``
and ``PASS clocks 10 of 10``, and a second whole run at commit edd7805, in
a clone of that commit on the same build, read::

  SIGNOFF OPEN ofe_top (not signed off): 27 passed; open: size, slack

.. list-table:: Sign-off's timing checks, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-7 (top-eco-3)
     - final-8 (top-eco-3 and the insertion step)
   * - Setup, SS
     - -1.4 ps, ``cfg_data[1]`` to ``commit_taken``
     - -2.3 ps, ``cfg_data[0]`` to ``commit_taken``; -1.5 ps, ``out_ready`` to ``u_out_fifo/staged[0]``
   * - Hold, functional mode, SS / TT / FF
     - met / -0.7 / -4.0 ps
     - +1.8 / +6.5 / +1.8 ps
   * - Hold, shift mode, SS / TT / FF
     - -11.9 / -8.3 / -8.3 ps
     - -10.2 / -0.7 / +1.8 ps
   * - Slew
     - 9 pins at FF up to 0.3247 ns
     - met (0.3105 ns at SS, 0.2479 ns at FF at most)
   * - Clock slew, TT
     - 73.2 ps on 12 pins
     - 49.9 ps, met

Both setup misses run through one of the step's delay cells:
``eco_hold108055`` (BUFx2, LVT) at ``input212/A``, at the decoder's end
of ``cfg_data[0]``'s 65 um port wire, put there for ``layout_ok``'s
shift-mode target, and ``u_out_fifo/eco_hold108045`` for ``staged[0]``'s
functional hold at FF. The step's own session read 14.4 and 5.8 ps of
setup through them; sign-off reads the paths through them at -2.3 and
-1.5 ps. The difference, 7 to 15 ps where the session and sign-off agreed
within 3.2 ps before any insertion, was not traced; the session times a
net that it has split without the routed parasitics it had, so a delay
cell at the far end of a long wire is the likely case. The shift-mode hold
at SS stays on ``commit_ok``, ``clear_ok`` and ``layout_ok``, as the
step's own timing foretold. Flat timing (the project's check) reads setup
-25.4 ps at SS on 21 endpoints (final-7: 16) and hold +1.5 ps at FF
(final-7: -12.9 ps).

top-eco-6 and final-9: delay cells at the endpoint
--------------------------------------------------

final-8's remaining misses were the insertion step's own. Timing of the
final-8 layout with sign-off's extracted wires, port by port, showed:

- The configuration decoder's ``commit_ok``, ``clear_ok`` and ``layout_ok``
  are each a comparison of the 32-bit word with a constant: an OR
  reduction of 28 (or 19) bits and the opcode's four. Their shortest paths
  come from the reduction's bits that enter near the decoder
  (``cfg_data[23]``, ``[20]``, ``[19]``, ``[3]``, ``[21]``, ``[1]``), their
  longest from the opcode bits, which reach ``clear_ok`` and
  ``commit_taken`` through five RVT hold buffers of the route stage's port
  hold repair each (setup 12.9 and 7.8 ps). The step had taken, on each
  short path, the pin with the most setup slack, which lay at a port's
  buffer: each cell fixed one port's paths, slowed that port's paths to
  every other decoder flop, and left the next flop without room (four
  cells for ``layout_ok``; ``commit_ok`` and ``clear_ok`` refused).
- A port path's hold slack in shift mode is its functional slack less a
  constant: 12.0 ps at SS, 7.6 at TT and 4.4 at FF on all 123, 165 and 174
  configuration port paths within 60 ps (scan_clk's input buffers ahead of
  the clock multiplexers, derated).
- ``insert_buffer`` leaves the cut net's parasitics without the pin that
  the new cell takes over: on ``cfg_data[0]``'s 65 um port wire the cell's
  input arrived 7.3 ps earlier at SS than the pin had, and a short net lost
  its parasitics altogether (wire capacitance 0). That is why the step read
  14.4 and 5.8 ps of setup through ``eco_hold108055`` and
  ``u_out_fifo/eco_hold108045``, which sign-off read at -2.3 and -1.5 ps.
  A net given a load by ``set_load`` drops its parasitics for that lumped
  load.

The step now (commit 39992fa) takes the input nearest the endpoint that
has the setup slack for a cell, so that one cell delays the endpoint's
paths from all of its ports; derates each new cell by the arrival that its
input lost, and gives a net left without parasitics its wire capacitance as
a load; times the moved input buffer with both wires as its load and the
port wire's delay (39.9 ps at SS on ``cfg_data[1]``, 14.9 fF) in its late
delay only; and, where no input has the room, makes hold buffers of
earlier stages on the endpoint's longest path faster while every path
through them keeps 17 ps of hold.

A trial of the step's timing on route-7 with top-eco-3's swaps, in a
scratch variant of the clean clone's build (the step cut off before its
legalization and route), made 17 hold cells and left the session at setup
5.0 ps and hold 5.0 ps at worst. ``make NUM_CORES=12 final-ofe_top`` at
commit 39992fa then made the same list (``5_4_eco_inserts.rpt``)::

  ECO insert: input223 moved to its port: wire 14.9 fF and 39.9 ps, setup at u_cfg_decoder/commit_taken$_DFF_P_/D -1.6 -> 7.5 ps
  ECO insert: 17 hold cells
  ECO insert: after the hold cells
  ECO insert:   slow setup     5.0 ps, hold     5.1 ps
  ECO insert:   fast setup   146.7 ps, hold     5.0 ps
  ECO insert:   typ  setup    98.7 ps, hold     6.5 ps
  ECO insert: 23 new cells, 0 nets unrouted for the detailed router
  [INFO DRT-0199]   Number of violations = 139.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  eco-ofe_top: done in 4846 s (d75e81cae57a)
  final-ofe_top: done in 1082 s (d02aac30c90a)

The decoder's three flops each got their cell at or next to the endpoint:
``commit_ok`` an SLVT cell at its D input (0.4 to 15.3 ps at SS) and an
RVT cell at ``_2184_/A`` (to 18.1 ps), ``clear_ok`` an SLVT cell at the
input of its own AND gate from the shared reduction (3.2 to 18.1 ps), and
``layout_ok`` an LVT cell at the input of its own AND gate (9.0 to
27.3 ps). The output FIFO's ``select`` (two cells) and ``staged[0]`` got
theirs at their D inputs, ``presented`` and the valid port's register one
gate before; eight cells went to scan hops in ring 4, its feed register
and ring 7, as on final-8.
No hold buffer was made faster: every endpoint had an input with room.
The layout is final-9.

Sign-off's run on final-9 (``make NUM_CORES=10 signoff-ofe_top`` at
39992fa) timed every item within its limit; its slack check failed only on
the two pending rows, under which nothing failed any more::

  FAIL  slack        36 of 38 items passed, 3579 s
          fail pending/setup/*: nothing fails under the pending row ofe_top:slack:setup/*: remove the row
          fail pending/hold/*: nothing fails under the pending row ofe_top:slack:hold/*: remove the row
  figures: period_ns=0.8138 setup_slack_ns=0.002802 hold_slack_ns=0.001814

With the rows taken out of tb/pending (commit c4c71f4), ``signoff run
--only slack`` on the same layout, in a clone of that commit whose build
folder is the same build, read::

  PASS  slack        36 of 36 items passed, 1468 s

.. list-table:: Sign-off's timing checks, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-8
     - final-9
   * - Setup, SS
     - -2.3 ps, ``cfg_data[0]`` to ``commit_taken``; -1.5 ps, ``out_ready`` to ``u_out_fifo/staged[0]``
     - +2.8 ps, ``cfg_data[29]`` to ``commit_ok``
   * - Hold, functional mode, SS / TT / FF
     - +1.8 / +6.5 / +1.8 ps
     - +5.1 / +6.5 / +1.8 ps
   * - Hold, shift mode, SS / TT / FF
     - -10.2 / -0.7 / +1.8 ps
     - +5.1 / +6.5 / +1.8 ps

The worst hold paths are no longer port paths: ring 7's ``pack_low[180]``
to the FFT's stage 10 at SS, and paths from the FFT input's registers at TT and FF.
Flat timing (the project's check, ``make checks-ofe_top``) reads setup
-20.3 ps at SS on 20 endpoints (final-8: -25.4 ps on 21) and hold +5.1 ps
at SS and +1.8 ps at FF; the core_clk tree is unchanged.

top-eco-7 trial: partition outputs timed late in the ECO
--------------------------------------------------------

Flat timing of final-9 failed on 8 ring ``pack_high`` clock gate enables
fed from partition outputs (-12.4 to -0.5 ps at SS), which sign-off passes
because the partition views miss the clock slew at ``core_clk``
(runs/ofe_top_views_slew.rst). In a scratch copy of the ECO's two timing
scripts, the sessions that swap and insert derate the partitions by 10%
late in place of 5%, about the 17 ps that the views miss. The ECO and final
stages' commands were run by hand in a variant of the clean clone's build
(top-eco-7), on route-7 as before, with 12 threads. The script change is
not committed.

The swaps grew from 258 to 287. Of the 25 instances that only this run
swapped, 16 are clock cells on the partitions' feeds, which clocks those
partitions earlier, and 9 lie on the enable paths. The insertion step added
17 delay cells, 5 clones and one moved input buffer, as many as on final-9,
and its route went to 0 markers in the same four passes (139, 7, 8, 0)::

  ECO: worst setup -76.1 -> -2.6 ps, worst hold -28.0 -> -3.2 ps
  ECO insert:   slow setup     6.1 ps, hold     5.1 ps
  ECO insert:   fast setup   146.8 ps, hold     5.0 ps
  ECO insert:   typ  setup    98.8 ps, hold     6.5 ps

``signoff run --only slack,clocks,electrical`` on the result, and flat
timing from that run's extraction:

.. list-table:: Setup and hold, 5% OCV, typical-only SRAM views (estimates)
   :header-rows: 1

   * - Item
     - final-9
     - top-eco-7 trial
   * - Sign-off setup, SS
     - +2.8 ps, ``cfg_data[29]`` to ``commit_ok``
     - +5.3 ps, the same path
   * - Sign-off hold, SS / TT / FF, both modes
     - +5.1 / +6.5 / +1.8 ps
     - +5.1 / +6.5 / +1.8 ps
   * - Flat setup, SS
     - -20.3 ps on 20 endpoints (12 port paths, 8 ring enables)
     - -11.9 ps on 7 endpoints (port paths only)
   * - Flat hold, SS / FF
     - +5.1 / +1.8 ps
     - +5.1 / +1.8 ps
   * - core_clk tree, flat, SS / FF
     - 674.7 to 815.4 ps / 403.4 to 510.5 ps
     - 674.7 to 815.4 ps / 397.5 to 510.5 ps

The ring enables pass flat. The port paths gain 8.4 ps flat as well,
because the partitions' earlier clocks move the flat session's mean clock
arrival, to which those ports' budgets refer. The skew at FF grows from
107.1 to 112.9 ps. A whole sign-off run on the result was started and had
not finished when this record was written, so the layout stays final-9.
