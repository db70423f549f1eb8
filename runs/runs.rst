Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 with placement parasitics
unless the stage says otherwise; area is the standard-cell and macro area from the layout
database.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - 70a5f86
     - detailed placement
     - -1.515
     - -55.6
     - not timed
     - not routed
     - not routed
     - 4,563,025
     - ``p1_first_placement.rst``
   * - P2
     - 0ffda2c
     - detailed placement
     - +0.005
     - 0.0
     - not timed
     - not routed
     - not routed
     - 4,562,847
     - ``p1_first_placement.rst``
   * - P3
     - df808fc
     - detailed placement
     - -0.209
     - -0.98
     - not timed
     - not routed
     - not routed
     - 4,572,784
     - ``p3_synthesis_margin.rst``
   * - R1
     - 1e2a921
     - GDS and views
     - +0.392 (sign-off)
     - 0.0
     - +0.089 (ff)
     - 10 edges at global route
     - 0 router, 4 deck (npc.2)
     - 892,194 cells, 3,699,000 macros
     - ``r1_first_routed.rst``
   * - R2
     - abe84bb
     - GDS, views and whole sign-off
     - +0.154 (sign-off)
     - 0.0
     - +0.088 (ff)
     - 167 edges at global route
     - 0 router, 0 deck
     - 877,692 cells, 3,699,000 macros
     - ``r2_signoff.rst``
   * - R3
     - 18545b9
     - GDS, views and whole sign-off from a clean checkout
     - +0.154 (sign-off)
     - 0.0
     - +0.088 (ff)
     - 167 edges at global route
     - 0 router, 0 deck
     - 877,692 cells, 3,699,000 macros
     - ``r3_signoff.rst``
   * - R4
     - 3ab89ae
     - GDS, views and whole sign-off from a clean checkout
     - +0.241 (sign-off)
     - 0.0
     - +0.092 (ff)
     - 85 edges at global route
     - 0 router, 0 deck
     - 878,153 cells, 3,699,000 macros
     - ``r4_signoff.rst``
   * - R5
     - a1a5c32
     - GDS, views and whole sign-off from a clean checkout, clock gating of release 1.2
     - +0.167 (sign-off)
     - 0.0
     - +0.091 (ff)
     - 36 edges at global route
     - 0 router, 0 deck
     - 879,360 cells, 3,699,000 macros
     - ``r5_signoff.rst``
   * - R6
     - bd14b08
     - GDS, views and whole sign-off from a clean checkout, macro columns of release 1.3
     - +0.161 (sign-off)
     - 0.0
     - +0.095 (ff)
     - 274 edges at global route
     - 0 router, 0 deck
     - 878,874 cells, 3,699,000 macros
     - ``r6_signoff.rst``
   * - R7
     - 5fda226
     - release 1.3 rebuilt, ECO 1 on its routed database, views and both whole sign-offs from a clean
       checkout
     - +0.161 (sign-off)
     - 0.0
     - +0.095 (ff)
     - no new global route (incremental)
     - 0 router, 0 deck
     - 878,877 cells, 3,699,000 macros
     - ``r7_eco1.rst``
   * - R8
     - 02ec429
     - release 1.5: ECO 1 in the RTL, new layout with 1,900 spare cells, views and whole sign-off
       from a clean checkout beside the locked files; the proof against release 1.1 failed and
       passed at ecdc709
     - +0.122 (sign-off)
     - 0.0
     - +0.094 (ff)
     - 415 edges at global route
     - 0 router, 0 deck
     - 891,344 cells with the spares, 3,699,000 macros
     - ``r8_release15.rst``
   * - R9
     - e385f6c
     - R8's layout again: the whole ``make signoff`` from a clean checkout beside the locked files,
       every step passed
     - +0.122 (sign-off)
     - 0.0
     - +0.094 (ff)
     - 415 edges at global route
     - 0 router, 0 deck
     - 891,344 cells with the spares, 3,699,000 macros
     - ``r8_release15.rst``
   * - R10
     - 22a2c0c
     - release 1.5: the merge queue in columns and a clock tree that cuts and gathers gates within a
       group's span; views and whole ``make signoff`` from a clean checkout beside the locked
       files, every step passed
     - +0.282 (sign-off)
     - 0.0
     - +0.085 (ff)
     - 243 edges at global route
     - 0 router, 0 deck
     - 893,107 cells with the spares, 3,699,000 macros
     - ``r10_release15.rst``
   * - R11
     - 4760d71
     - release 1.6: the write handshake ends at a core reset, hold between the clocks kept in
       ``shift`` and repaired by its own stage; views and whole ``make signoff`` from a clean
       checkout beside the locked files, every step passed
     - +0.559 (sign-off)
     - 0.0
     - +0.074 (ff)
     - 41 edges at global route
     - 0 router, 0 deck
     - 898,260 cells with the spares, 3,699,000 macros
     - ``r11_release16.rst``
