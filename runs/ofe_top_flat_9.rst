Flat timing and the core_clk tree of final-9
============================================

Flat timing of final-9 (sta on sign-off's netlists and SS parasitics of
both levels, the nets across the partitions' pins joined) fails on setup
and on the core_clk tree, while sign-off, which times the top with the
partitions' views, meets setup by 2.8 ps. This record reads both failures
on final-9's database. Nothing in the layout was changed.

Setup endpoints
---------------

The check lists its failing endpoints from commit 25be26b on::

  core_clk            -20.3     -215.6       20        5.1    FAIL
    setup    -20.3  u_cfg_decoder/commit_ok$_DFF_P_/D  from cfg_data[29]
    setup    -19.5  u_cfg_decoder/layout_ok$_DFF_P_/D  from cfg_data[9]
    setup    -19.3  u_out_fifo/select$_SDFF_PN0_/D  from out_ready
    setup    -12.4  g_ring[3].u_ring/u_pack_high_gate/u_icg/ENA  from u_antenna3/u_rotator/ring_first$_DFF_P_/QN
    ...
    setup     -0.5  g_ring[6].u_ring/u_pack_high_gate/u_icg/ENA  from u_antenna6/u_rotator/ring_carrier$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Slack (ps)
     - Cause
   * - 8 configuration decoder registers
     - ``cfg_data`` ports
     - -20.3 to -0.8
     - port budget reference
   * - 4 output FIFO registers
     - ``out_ready``
     - -19.3 to -2.9
     - port budget reference
   * - 8 ring ``pack_high`` clock gate enables
     - partition outputs ``ring_first`` and ``ring_carrier``
     - -12.4 to -0.5
     - partition views' sharp clock edge

The port budgets refer to the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off command's SDC helper). Where the
partitions are blocks, as in sign-off and in the flow, the helper leaves
them out of the mean. In the flat session they are netlists, so their
27,624 registers join the mean. The mean (midway between early and late
arrival, SS) is 689.7 ps over all 50,416 sinks and 665.4 ps over the
top's own 22,792, so the flat session takes a partition's register as the
reference and times these ports 24.3 ps later, about what they lose
against sign-off.

The ring enables start inside a partition. The partition's views are
characterized with a sharp edge at ``core_clk`` and miss the 60 ps slew
that the top's feed gives that pin, so sign-off sees these outputs about
18 ps early (runs/ofe_top_views_slew.rst).

core_clk tree
-------------

The flat check reads 50,416 sinks from 674.7 to 815.4 ps at SS (late
arrivals, 140.7 ps of skew) against 600 ps and 100 ps. The tree is
balanced to its latest natural sinks, and every other sink is padded up to
them. The clock stage of route-7 reported them::

  Clock advance: gate u_fft_input/u_pipe_gate/u_icg of the latest sink u_fft_input/group_bus[44]$_DFF_P_/CLK (828.2 ps) ...
  Clock balance: ofe_antenna adds 219.9 ps inside
  Clock balance: latest sink u_fft_input/group_bus[44]$_DFF_P_/CLK at 777.0 ps
  Clock balance: latest sink u_fft/g_stage[10].g_twiddle.u_multiplier/sample_out[22]$_DFF_P_/CLK at 768.4 ps
  Clock balance: u_antenna4/core_clk 382.1 ps early, delayed 380.1 ps
  Clock balance: u_antenna7/core_clk 193.0 ps early, delayed 188.5 ps

The latest natural sinks are the FFT's widest gated groups. From final-9's
netlist and placement:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Sinks
     - Span (um)
   * - ``u_fft_input/u_pipe_gate``
     - 337
     - 504 x 134
   * - ``u_fft/g_stage[10].g_twiddle.u_gate``
     - 887
     - 142 x 154
   * - ``u_fft/g_stage[1].u_stage/u_gate``
     - 388
     - 172 x 38
   * - ``u_fft/g_stage[2]`` to ``[8]`` twiddle gates
     - 891 to 943
     - 111 to 135 wide

Partition 7's clock, late at SS, shows where the time goes::

   36.0   38.1 ^ u_core_clock_mux/u_mux/Y (AO22x2_ASAP7_75t_L)
   33.9   72.0 ^ clkfeed_0/Y (BUFx24_ASAP7_75t_L)
   75.4  147.4 ^ clkfeed_5/Y (BUFx24_ASAP7_75t_L)
   ...
   48.1  305.7 ^ clkfeed_8/Y (BUFx24_ASAP7_75t_L)
   25.2  330.9 ^ clkbal_1/Y (BUFx2_ASAP7_75t_R)
   ...
   45.2  548.7 ^ clkbal_3778/Y (BUFx2_ASAP7_75t_R)
   43.9  592.5 ^ u_antenna7/clkbuf_0_core_clk/Y (BUFx8_ASAP7_75t_L)
   ...
    1.5  790.3 ^ u_antenna7/u_rotator/ring_carrier$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The partition's feed runs along a chain of five BUFx24 (305.7 ps), nine
balance cells add 243.0 ps, and the partition's own tree takes 241.6 ps.
The top's registers reach their leaf buffers through the root, two wire
buffers and seven levels of BUFx24, and those in gated groups through a
clock gate and up to four more levels.

What would close them
---------------------

Both failures come from the tree rather than from a path that an ECO on
the routed database can fix. To meet 600 ps, the latest natural sink must
come about 220 ps earlier: a trunk with fewer levels, the widest gated
groups split in the RTL with a registered enable beside each part (a split
at the clock stage, tried in cts-4, left the copies' enables 424.7 to
433.8 ps short of setup before repair and 55 ps after it), and the partitions fed directly instead of along a chain. A tree
within its skew would also bring the two port budget references together.
The ring enables need views characterized with the feed's slew at
``core_clk``, which changes an input of every stage of the top. Each is a
rebuild of the top from its synthesis or clock stage, which was not started
in this pass.
