Partition views and the clock slew at their pins
================================================

Flat timing of final-6 at SS failed setup on the rings' ``pack_high``
clock gate enables by up to 12.5 ps, on paths that start at a partition's
``ring_first`` or ``ring_carrier`` output, while sign-off, which times the
top with the partitions' Liberty views, passed the same paths by 5.0 ps.
The worst, ``u_antenna3/ring_first`` to
``g_ring[3].u_ring/u_pack_high_gate/u_icg/ENA``, was traced in both (flat
sta on sign-off's netlists and parasitics of final-6, nets across the
partition's pins joined).

Cause
-----

The part inside the partition, from its ``core_clk`` pin to ``ring_first``,
is 349.0 ps in sign-off (the view's arc, with the top's 5% late derate) and
366.8 ps flat. Both see the same load and the same partition parasitics,
since sign-off's SS extraction of the partition equals the flow's. The
difference lies at the partition's first clock buffer::

  flat:  0.0600 ns slew at u_antenna3/core_clk (clkbal_87, BUFx2 RVT, 7.1 fF)
         u_antenna3/clkbuf_0_core_clk/Y (BUFx8)  44.4 ps
  partition alone, its own port driver:
         clkbuf_0_core_clk/Y (BUFx8)             36.0 ps

The views are written by ``write_timing_model`` without the port drivers,
so with a sharp edge at ``core_clk``, and their clock-to-output tables are
indexed by the output load only. The slew that the top's feed gives the pin
is therefore not in the view, and every partition output is about 18 ps
later at SS than the top's sign-off assumes. The same view is early by about
as much for hold, which is pessimistic there.

What follows
------------

Sign-off with the views is optimistic by that much for setup on paths that
start in a partition, and flat timing, which has no such model, is the
figure to trust there. Two changes for the next rebuild of the top would
remove the gap: a stronger last cell on each partition's clock feed (the
balance cell is a BUFx2 driving the partition's clock pin and its wire), and
views characterized with that feed's slew at ``core_clk``. Neither was run
in this pass, and setting ``set_input_transition`` on ``core_clk`` in a
partition session that keeps the SDC's driving cell changed nothing, so the
views' script would have to drop the driver and set the transition.

Trial with the feed's slew
--------------------------

The views' script already drops the port drivers, so a scratch copy of it
that also sets a 60 ps input transition on ``core_clk`` was run on the
signed-off partition (slow corner, written beside the build's views and not
used by any stage). The view's ``ring_first`` rise arc grows by 14.8 ps at
every load::

  sharp edge (stage's view):  315.2  319.2  326.5  340.6  368.6  424.4  535.9 ps
  60 ps at core_clk:          330.0  334.0  341.3  355.4  383.4  439.2  550.7 ps

The flat session read the same output 17.8 ps later than the view with the
late derate in, or about 17 ps without it, so views written this way take
up most of the gap. They change an input of every stage of the top, so they
wait for its next rebuild.
