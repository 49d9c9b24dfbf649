Top sign-off on final-1
=======================

The first whole run of `signoff run signoff/ofe_top.toml` on the top ran on
final-1 (layout of commit 333fe57), with the configuration of commit
909a832, on a saved copy of the layout (`-D results=...`) while the flow
rebuilt the clock stage. It took 2 h 1 min on 8 jobs, of which DRC took
77 minutes on 607 of the die's 3,034 windows and the routing check two
hours. Its verdict was SIGNOFF FAIL::

    SIGNOFF FAIL ofe_top (not signed off): 22 passed; failed: ir, slack, clocks, electrical, levels, record; open: size, rtl

Passed
------

lock, design, bench (21 of 21), structure, coverage, equiv, gatesim (18 of
18, from random and all-ones starts), mutants, lvs, placement, power
(305.2 mW at TT on the workload), parasitics, corners, grid, crossings,
drc, exceptions, constrained, sdc, macros, routing and goals.

Failed, with their cause
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -144.3 ps at SS, 167 endpoints, TNS -3.77 ns
     - The enable of each ring's pack clock gate starts at a partition
       output and meets a gate whose own subtree puts its clock pin about
       350 ps ahead of its registers
   * - slack, hold
     - -126.0 ps at SS, -60.1 ps at FF (func); 1,685 and 3,775 endpoints
     - Scan inputs between flops under different gate subtrees, SRAM write
       data at FF, the configuration word inputs. The clock stage's hold
       pass stopped after one pass behind the configuration inputs.
   * - slack, output hold
     - -111.1 ps at SS in shift
     - Scan outputs that a partition drives through a port buffer alone
   * - electrical
     - 2.60 ns of slew against 0.32 ns, 227 fF against 92 fF, 16 unbuffered
       scan inputs
     - The functional constraints hold scan_mode, scan_en and scan_in at 0,
       so the flow's repair and port buffering passed their nets by
   * - clocks
     - 61.3 ps of clock slew against 60 ps at TT on 6 pins
     - One leaf net of the FFT input's pipeline gate
   * - ir
     - 3.59% on VDD and 3.64% on VSS against 2.5%
     - Two spots, 61 VDD nodes in all (the average drop is 0.24 mV): the
       row above partition 3, where a BUFx24 of the clock tree sits among
       the feed registers and hold buffers, and the phase table macro by
       the north edge
   * - levels
     - the partition's run is OPEN and older than the top's RTL changes
     - The partition's run is repeated on the current RTL
   * - record
     - no row for ofe_top in runs/signoff.csv
     - No whole top run with `--record` yet
   * - rtl (open)
     - 1,088 of 21,847 registers
     - Synthesis widened each flip-flop delay segment's array into 256-bit
       words, whose registers took other words' names. Fixed in the RTL at
       commit e7e9a2a: with one register per word the check on the same
       final-1 netlist finds no mismatch (595 s).
   * - size (open)
     - 110,370 cells against 57,000
     - The five complex twiddle multipliers (about 39,000 cells)

The 100 ps skew and 600 ps insertion of core_clk are not judged by the
command at the top, since its clock figures count only the top's own
registers. The project's flat timing covers them.

What followed
-------------

The clock stage now buffers the test inputs at their ports and repairs the
test nets with their case analysis taken off, puts 16 BUFx2 ahead of each
scan output that a partition drives directly, and repairs hold with 30 ps
in hand in three passes (commit d7f8b30). cts-3 on the same placement::

    Test nets: 17 inputs buffered
    [INFO RSZ-0038] Inserted 115 buffers in 34 nets.
    Test nets: 256 buffers ahead of the scan outputs
    [INFO RSZ-0032] Inserted 11887 hold buffers.
    Hold repair, pass 2
    [INFO RSZ-0032] Inserted 1643 hold buffers.
    Hold repair, pass 3
    [INFO RSZ-0032] Inserted 4 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - cts-2
     - -41.2
     - -400
     - -134.6
     - 7,459
   * - cts-3
     - -55.8
     - -535
     - -105.2
     - 13,534

Figures at the clock stage are at SS with placement parasitics.
