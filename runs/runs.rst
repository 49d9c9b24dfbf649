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

Records of the runs that decided something are in the .rst files beside
this table.
