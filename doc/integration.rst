Integration notes
=================

These notes are for the engineer who places ``ofe_top`` in the radio-unit
SoC. The function is in the specification and everything at the ports in
the interface document.

Clocks
------

``core_clk`` comes from the radio unit's PLL at 1228.8 MHz. The eight lane
clocks come from the PHY and must be frequency-locked to ``core_clk`` at
exactly one tenth. Their phases are free and may drift, since every
crossing is built for unrelated clocks. Each lane clock tree inside the
block is balanced against 600 ps of insertion, so that you can balance the
PHY's launch against it. ``scan_clk`` is used only with ``scan_mode`` high.

Resets
------

Apply ``core_rst_n`` for at least 64 core cycles with every lane clock
running. A lane whose clock is stopped clears its lane side when its clock
returns, so the PHY should hold ``laneN_rst_n`` low for at least 4 lane
cycles whenever it relocks. A lane reset disturbs only its own antenna,
which rejoins at a later frame start.

Bring-up sequence
-----------------

1. Release ``core_rst_n``. ``cfg_ready`` rises within 6 core cycles. The
   settings are the reset values of the interface document: one 4,096-point
   carrier at 30 kHz on all eight antennas.
2. Write the numerology and layout words you need, then one commit. The
   settings apply at the next frame start.
3. Keep each carrier's phase queue filled ahead of its symbols. An entry
   must be written before the cyclic prefix of its symbol starts. A symbol
   that finds no entry leaves with ``out_marked`` set.
4. Send frames on the lanes. The first frame start comes once every enabled
   antenna holds its marker, or once the deskew window closes without the
   missing ones.
5. Watch ``cfg_aligned`` and ``cfg_flags``. Clear the flags with the clear
   status packet.

Disable antennas that have no lane in the layout word, because an enabled
antenna that never delivers a marker raises flag 5 at every frame start and
makes every window wait the whole skew tolerance. Their lane clocks must
still run through every core reset, as must the clock of a PHY lane that is
not yet locked. Another lane clock will do.

Output stream
-------------

``out_ready`` may be held low for any time. While it is low the FFT stops
and the rings fill. A ring holds at most one symbol period of data before it
starts to drop whole symbols, which it counts in ``cfg_drop_count``.

Pins and floorplan
------------------

The lane and output pins lie on the south edge in the neighbours' order,
with ``core_clk`` and ``scan_clk`` between the lane pins of antennas 3 and
4. The configuration, reset and other test pins are on the north edge. The pin
order files of the flow give the order. Both are frozen with the RTL: the
top's outline is 735.0 x 409.0 um, and the order is that of
``flow/pins/ofe_top.south.txt`` and ``flow/pins/ofe_top.north.txt``.

Hand-off views
--------------

The Makefile builds the partition and the top and writes each level's
hand-off files to its results folder,
``build/<level>/results/asap7/<level>/base/``. The table gives the target
that writes each file.

=====================================================  ===========================
File                                                   Written by
=====================================================  ===========================
``6_final.odb``, ``6_final.v`` (netlist)               ``make final-<level>``
``6_final.spef``, ``6_final.gds``                      ``make final-<level>``
``6_final.sdc`` (functional mode, as the flow wrote)   ``make final-<level>``
``<level>.lef`` (abstract)                             ``make views-<level>``
``<level>_slow.lib``, ``_fast.lib``, ``_typ.lib``      ``make views-<level>``
``<level>.func.sdc``, ``<level>.shift.sdc``            ``make handoff``
=====================================================  ===========================

The top's GDS contains the partitions' own, and its LEF and Liberty views
are written with the partitions as macros on the partition views that the
top was built with. Each Liberty view comes from an OpenROAD session that
loads only its own corner (SS, FF or TT), on the routed database and its
SPEF, in the functional mode. A view contains the routed clock insertion,
and its clock-to-output arcs are given without the 5% late derate, so that
you can derate the instance yourself. The setup and hold checks at the
inputs keep the level's own derates. Note that the top's views are
characterized with a sharp edge at its clock ports, so the slew of your
clock feed is not in their clock-to-output arcs.

``make handoff`` builds both levels' views, then reads each level's
constraints of both modes on its routed database and parasitics and writes
them out again, so that every port budget names its reference register
(the one nearest the mean clock arrival) and the files need nothing beside
them.

Every file of the table exists for the layouts that went through sign-off
on the current RTL, the partition's eco-4 and the top's final-12. The top
of final-12 reads SIGNOFF OPEN, with its cell count the one open item;
read the README for its figures and for what is still open.
