Top route from cts-3 (route-4, final-2)
=======================================

cts-3 (commit d7f8b30) added 6,075 hold buffers over cts-2, the port
buffers and test-net repair, and 256 delay buffers on the scan outputs.
Global routing then carried 215,579 nets, 36,600 more than route-2, and
still had no overflow (M2 16.5%, M3 14.9%). Detailed routing converged in
eight passes on 10 threads, one more than route-2::

    [INFO DRT-0199]   Number of violations = 43327.
    [INFO DRT-0199]   Number of violations = 6576.
    [INFO DRT-0199]   Number of violations = 4543.
    [INFO DRT-0199]   Number of violations = 278.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The routed picture is runs/ofe_top_routed.png.

Sign-off in part
----------------

`signoff run signoff/ofe_top.toml --only lock,design,size,equiv,rtl,
structure,placement,power,ir,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,levels,goals,record --record` ran on final-2.
DRC, LVS, routing, macros, grid, crossings, gate-level simulation and
mutants were left out, because they took most of the two hours of the
whole run on final-1 and the layout's cells, not its rules, changed.

.. list-table::
   :header-rows: 1

   * - Item
     - final-1 (whole run)
     - final-2
   * - Setup, SS, func
     - -144.3 ps, 167 endpoints, TNS -3.77 ns
     - -112.9 ps, 247 endpoints, TNS -6.55 ns
   * - Hold, SS, func
     - -126.0 ps, 1,685 endpoints
     - -87.7 ps, 246 endpoints
   * - Hold, FF, func
     - -60.1 ps, 3,775 endpoints
     - -52.2 ps, 263 endpoints
   * - Output hold, shift
     - -111.1 ps, 5 endpoints
     - passes
   * - Electrical
     - 238 pins up to 2.60 ns of slew, 16 unbuffered scan inputs
     - 3 pins up to 0.366 ns; capacitance and port buffers pass
   * - rtl
     - 1,088 registers differ (RTL before commit e7e9a2a)
     - passes against the current RTL
   * - Cells (flow's routed report)
     - 170,485, SLVT 13.0%
     - 207,083, SLVT 10.7%

The hold misses left are the configuration word inputs (worst cfg_data[15]
to u_cfg_decoder/word[15]), whose hold is judged from the mean clock
arrival and which the repair does not take. Setup is worse. The worst path
runs from a ring's reader flop to the FFT input's pair bus and carries five
hold buffers: the FFT input's pipeline gate clocks its registers 187 ps
before the ring's reader flops, so the hold repair at 30 ps lengthened
paths whose setup is as tight. The balance reads its arrivals with
placement parasitics and the partitions' views, and flat timing on final-1
found 161 ps of skew where it had read 92.9 ps, so the next pass balances
on extracted arrivals and keeps hold buffers off paths that are close on
setup.

What was not run
----------------

Flat timing of final-2 ran at SS only: setup -112.9 ps (TNS -5.91 ns),
hold -38.0 ps, core_clk at 726.9 to 897.0 ps (170.1 ps of skew). The checks
left out above, flat timing at FF, scan shift, the Gray bus report and the
physical check were not run on final-2; they passed on final-1 except flat
timing. The figures of clocks and ir on final-2 are given in tb/pending if
the run reached them before this record was written.
