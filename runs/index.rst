Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner for setup and at the fast corner for hold, in ps. Overflow is the global
router's total over capacity, in tracks. The record of each run is beside this
table.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level, N
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area (um2)
   * - ``first-synthesis-and-slice-layout``
     - c6b6766
     - slice, 6
     - detailed route, extracted
     - +15.1
     - 0
     - +6.7
     - 23% of gcells over, closed in detailed route
     - 0
     - 3,038 (core), 2,324 cells and macros
   * - ``top-floorplan-and-placement``
     - 0d8990f
     - top, 6
     - placement, trial global route
     - -29.7 (+22.1 functional mode)
     - -60.0
     - +2.0 (ideal clocks)
     - 34,352
     - not routed
     - 40,339 (core)
   * - ``slice-n8-layout-and-signoff``
     - ddbc8e6
     - slice, 8
     - sign-off, SIGNOFF PASS
     - +21.2
     - 0
     - +10.2
     - 10.9% of gcells over, closed in detailed route
     - 0
     - 3,592 (die)
   * - ``top-n8-layout``
     - 75723eb
     - top, 8
     - final, sign-off slack and electrical
     - +28.9
     - 0
     - +12.1
     - 203 over the derated capacity at global route, closed in detailed route
     - 0
     - 61,032 (die)
   * - ``top-ir-drop``
     - cdb9573
     - top, 8
     - final, sign-off drop, grid, routing, slack and electrical
     - +35.3
     - 0
     - +8.5
     - 509 over the derated capacity at global route, closed in detailed route
     - 0
     - 61,032 (die)
   * - ``signoff-both-levels``
     - c1d42ee
     - slice, 8, and top, 8
     - whole sign-off, SIGNOFF PASS at both levels
     - +21.2 slice, +35.3 top
     - 0
     - +10.2 slice, +8.5 top
     - as in ``top-ir-drop``
     - 0
     - 3,592 slice, 61,033 top (die)
   * - ``eco-age-priority``
     - e5c5ffd
     - top, 8, ECO
     - ECO on the signed-off top, whole sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +7.7
     - incremental route of 883 nets
     - 0
     - 61,033 (die, unchanged)
   * - ``make-signoff-clean``
     - c9293fc
     - slice, top and ECO, from a clean checkout
     - ``make signoff`` to the end, SIGNOFF PASS at every level
     - +21.2 slice, +35.3 top, +24.1 ECO
     - 0
     - +10.2 slice, +8.5 top, +7.7 ECO
     - as in the records above
     - 0
     - unchanged
   * - ``outline-attempts``
     - d3fe1c2
     - slice and top, 8
     - three attempts at the outline's area at global route; the third routed
     - -10.5 (layout's own mode)
     - -10.5
     - +15.3
     - 46,882, 231,977 and 20,761 at placement for the three attempts; 191
       carried, closed in detailed route
     - 0
     - 42,673 (die)
   * - ``signoff-outline``
     - ed11658
     - slice, 8, and top, 8
     - whole sign-off, SIGNOFF PASS at both levels
     - +30.6 slice, +15.5 top
     - 0
     - +9.6 slice, +11.5 top
     - 1,215 at global route, closed in detailed route
     - 0
     - 3,135 slice, 42,673 top (die)
   * - ``eco-outline``
     - d4d9af5
     - top, 8, ECO
     - ECO on the top at the outline, whole sign-off, SIGNOFF PASS
     - +26.6
     - 0
     - +10.6
     - incremental route of 2,762 nets
     - 0
     - 42,673 (die, unchanged)
   * - ``make-signoff-outline``
     - ff21797
     - slice and top, 8, from a clean checkout
     - ``make signoff``, stopped after the top: slice SIGNOFF PASS, top FAIL on
       the drop (2.0001% on VSS)
     - +30.6 slice, +28.0 top
     - 0
     - +9.6 slice, +5.7 top
     - closed in detailed route
     - 0
     - 42,673 (die)
   * - ``top-rail-feed``
     - e28383e
     - top, 8
     - final, sign-off drop and slack checks of six grids
     - +31.6 (taken grid)
     - 0
     - +11.1
     - closed in detailed route
     - 0
     - 42,673 (die)
   * - ``release-1.0``
     - f3a4b36 (first 4863164)
     - slice, top and ECO, from a clean checkout
     - ``make signoff`` and ``make release``, SIGNOFF PASS at every level
     - +30.6 slice, +31.6 top, +22.4 ECO
     - 0
     - +9.6 slice, +11.1 top, +11.3 ECO
     - closed in detailed route
     - 0
     - 3,135 slice, 42,673 top (die)
   * - ``eco-release``
     - 4863164, again f3a4b36
     - top, 8, ECO
     - ECO on the release top, whole sign-off, SIGNOFF PASS
     - +22.4
     - 0
     - +11.3
     - incremental route of 2,356 nets
     - 0
     - 42,673 (die, unchanged)
   * - ``power-recovery``
     - 5ccebdd (first ff80f81), and f3a4b36 rebuilt
     - slice, top and ECO, 8, macro clocks gated
     - sign-off power, drop and timing before and after, the abstracts
       compared
     - +32.1 slice, +21.4 top, +20.1 ECO
     - 0
     - +9.2 slice, +15.4 top, +15.1 ECO
     - closed in detailed route
     - 0
     - 3,135 slice, 42,673 top (die, unchanged)
   * - ``release-1.1``
     - 5ccebdd (first ff80f81)
     - slice, top and ECO, from a clean checkout
     - ``make signoff`` and ``make release``, SIGNOFF PASS at every level
       with the power goals
     - +32.1 slice, +21.4 top, +20.1 ECO
     - 0
     - +9.2 slice, +15.4 top, +15.1 ECO
     - closed in detailed route
     - 0
     - 3,135 slice, 42,673 top (die)
   * - ``speed-grade-1.2``
     - 8950754
     - slice, top and ECO, 8, at 870 ps
     - release 1.1 timed at 870 ps, then the macros' clock planned later,
       budgets derived again, four top layouts and nine ECO routes judged
     - +2.9 slice, +19.2 top, +25.3 ECO (release 1.1 at 870 ps: -49.9
       slice, -60.6 top)
     - 0
     - +5.5 slice, +6.7 top, +1.1 ECO
     - closed in detailed route at both levels; 10 violations after the ECO
     - 0 slice and top, 10 after the ECO
     - 3,135 slice, 42,673 top (die, unchanged)
   * - ``release-1.2``
     - 8950754, with the pending list of e4d213e
     - slice, top and ECO, from a clean checkout
     - ``make signoff``, SIGNOFF PASS at the slice and the top with the
       power goals, SIGNOFF OPEN on the ECO (route), then ``make release``
     - +2.9 slice, +19.2 top, +25.3 ECO
     - 0
     - +5.5 slice, +6.7 top, +1.1 ECO
     - closed in detailed route at both levels; 10 violations after the ECO
     - 0 slice and top, 10 after the ECO
     - 3,135 slice, 42,673 top (die)
   * - ``release-1.3``
     - b7c0792
     - slice, top and ECO, from a clean checkout
     - ``make signoff``, SIGNOFF PASS at the slice, the top and the ECO with
       the power goals
     - +2.9 slice, +14.4 top, +15.0 ECO
     - 0
     - +5.5 slice, +10.2 top, +8.6 ECO
     - closed in detailed route at both levels and after the ECO
     - 0 slice, top and ECO
     - 3,135 slice, 42,673 top (die)
