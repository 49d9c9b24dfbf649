Top placement 1: broadcasts to eight partitions
===============================================

The first placement of ``ofe_top`` (RTL of commit e28f621, partition views
from place-2's database) read a worst setup slack of -439.8 ps and a TNS of
-317 ns at the slow corner, with ideal clocks. Hold read -358 ps. From
placed_timing.rpt::

  Startpoint: u_symbol_ctrl/marked[1]$_SDFFE_PP0P_
  Endpoint: u_antenna7 (rising edge-triggered flip-flop clocked by core_clk)
                              -439.8   slack (VIOLATED)
  Startpoint: u_cfg_decoder/two_carriers$_SDFFE_PN0P_
  Endpoint: u_antenna7 (rising edge-triggered flip-flop clocked by core_clk)
                              -360.6   slack (VIOLATED)
  Startpoint: u_cfg_decoder/two_carriers$_SDFFE_PN0P_
  Endpoint: g_ring[6].u_ring/lane[0][2]$_DFFE_PP_
                              -340.3   slack (VIOLATED)

Cause. One flop in the symbol controller or the decoder drove each
``sym_`` and ``align_`` input of all eight partitions and the layout inputs
of all eight rings. From the north band to partition 7 at the south-east
corner that is about 700 um of buffered wire, well beyond one 813.8 ps
cycle once the partition's own 400 ps budget from its pin is taken.

Fix. Every broadcast now passes one register stage per partition and per
ring (``ofe_feed_register``, commit ee59dc3), and the partitions' outputs
to the symbol controller pass one more on the way back. The depth is equal
for every partition, so they still act in the same cycle. The bench passes
unchanged. The placement with this change has not been run yet, so the
figures after the fix are still open. The hold figure is before any hold
repair.

The lane inputs met with over 4 ns to spare, since their budget is 3.3 ns
of an 8.138 ns period.
