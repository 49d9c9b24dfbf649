Antenna partition to GDS, and its first sign-off run
=====================================================

Run route-1 took ``ofe_antenna`` from synthesis to GDS at commit af75f4b,
with the core sized for 52% of the synthesized area and a 10 ps hold
margin (die 77.976 x 77.76 um). Every stage ran at eight threads::

  make -f Makefile -f flow/backend.mk final-ofe_antenna

Detailed routing converged in six iterations (6,775 markers, then 949, 531,
42, 2 and 0). From the routed report, with the SPEF of the final database,
5% OCV and the SDC's uncertainty::

  cells 22052, cell area 3216.6 um2, taps 28.7 um2, core 5731.7 um2
  utilization 56.1% (cells), 56.6% (cells and taps)
  worst slack max 2.7
  worst slack min 1.7
  tns max 0.0

The project's own scripts read, on the same database, core_clk insertion
from 227.8 to 263.1 ps at the slow corner (35.3 ps of skew) and lane_clk
from 122.1 to 126.0 ps. The Gray buses arrive within 34.7 ps (write) and
46.3 ps (read) of each other and at most 151.6 ps after their launch.

Sign-off
--------

``signoff run signoff/ofe_antenna.toml`` on this database passed lock,
placement, size, design, lvs, routing, grid, corners, exceptions,
constrained, clocks, sdc, bench, coverage and drc. It failed for three
reasons.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
     - Fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics
     - ``Cannot add cell `\scan_en_tree0_0' because a signal with the same
       name was already created``
     - The scan enable tree of the stitch script gave each buffer the name
       of the net that it drives, which a netlist cannot hold.
     - Buffers are named ``scan_en_buffer*`` and their nets
       ``scan_en_tree*``.
   * - electrical
     - ``4 ports meet logic with no buffer or pad between: scan_in[0],
       scan_in[1], scan_out[0], scan_out[1]``
     - The chains are stitched after the placer buffered the ports, and
       the stitch connected the ports straight to the first and last flop.
     - The stitch puts a buffer at each scan port's pin.
   * - slack
     - ``hold/shift/SS: -0.05456 ns, u_elastic_buffer/entry[4][16]/QN to
       u_elastic_buffer/read_data[16]/D; 41 of 11493 endpoints miss``
     - In the shift mode scan_clk drives both trees, so the buffer words,
       launched on the early lane tree, are read on the later core tree
       within one clock. The functional constraints cut hold on that
       crossing, so the flow never repaired it.
     - A stage after the clock tree repairs hold with the shift
       constraints (``flow/scripts/shift_hold.tcl``), which inserted 351
       buffers at both corners.

A first version of the shift repair read the constraints without the built
tree's flag, so every input port was timed against an ideal clock and
1,615 buffers went in. Global routing then ended with 34 overflows (GRT-0116)
and the run was stopped. With the flag set, the shift mode read -60.1 ps
before repair, as sign-off did, and +10.0 ps after it.

Route-2 and its sign-off run
----------------------------

Route-2 (commit 8894504) ran the same stages with the three fixes.
Detailed routing again converged to no marker. From the routed report::

  cells 22465, cell area 3247.2 um2, taps 28.7 um2, core 5731.7 um2
  utilization 56.7% (cells), 57.2% (cells and taps)
  worst slack max 13.1
  worst slack min 1.1
  tns max 0.0

``signoff run signoff/ofe_antenna.toml`` then passed 24 checks, the
parasitics, electrical, structure, crossings, equiv, power, ir, gatesim and
mutants among them, and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - State
   * - slack
     - ``hold/shift/SS: -0.008174 ns (at least 0), scan_in[0] to
       u_deskew/g_entry[43].stored[6]$_DFF_P_/SI; 1 of 11493 endpoints
       miss`` (TT -2.6 ps, FF -1.7 ps)
     - Open. The shift repair after the tree left +10 ps by the placement
       estimate, and the routed wires took 18 ps of it on this input. A
       scripted hold ECO on the routed database was tried: its incremental
       detailed route started at 184,425 markers and was stopped.
   * - rtl
     - ``86 of 3806 registers' next states differ from the RTL:
       u_rotator.g_iteration[10].g_angle.z_next[10] ...``
     - Open. The check lists the angle registers of rotator iterations 10
       and 13 as unmatched between the RTL and the routed netlist. equiv
       (routed against synthesized netlist) and gatesim pass. The cause is
       not found yet.
   * - record
     - ``runs/signoff.csv has no row for ofe_antenna``
     - The run was not made with ``--record``.

The project's own checks on this database (``make checks-ofe_antenna``)
passed: scan shift through both chains (3,784 flops), Gray buses at SS
(skew 58.8 ps, delay 267.0 ps at most) and FF, core_clk insertion 229.3 to
264.5 ps (skew 35.2) and lane_clk 120.6 to 125.0 ps at SS, SLVT 17.1% and
utilization 57.2%.

Hold ECO
--------

The last shift-mode miss was taken by a scripted ECO stage on the routed
database (``eco-ofe_antenna``, ``flow/scripts/eco.tcl``). A first version
inserted hold buffers with ``repair_timing`` and rerouted the changed nets
incrementally. Its detailed route started at 184,425 markers (190,803 with a
single inserted buffer and only two nets unrouted, and again with the other
nets' guides cleared), because the router judged the whole die's wiring
again, and it was stopped. The stage that stands swaps the port buffer of
``scan_in[0]`` (BUFx2, LVT) for its RVT twin, which has the same footprint
and pins, so no wire changes: every net's wiring was compared equal before
and after. The flow's extraction then reads +4.6 ps on that endpoint
(-2.4 ps before), functional timing is unchanged (routed report equal), and
the stage stops with an error when the endpoint keeps less than 3 ps, which
it did when run with the swap left out.

The sign-off run on the database after the ECO (commit b6f4465, made with
``--record``, figures in runs/signoff.csv) passed 25 checks, slack among
them with a worst setup slack of +10.1 ps and hold of +1.1 ps, and ended
``SIGNOFF OPEN ofe_antenna``: its one failing item is the rtl comparison of
the rotator registers, which stands in the pending list as a fault of the
check (it guesses a register without reset constant only at 0, while
synthesis tied the constant-1 angle bits off).
