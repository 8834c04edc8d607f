Sign-off at the specification's outline
=======================================

Both levels were laid out again at the outline of the run record
outline-attempts: the slice at 90.72 by 34.56 um and the top at 146.07 by
292.14 um (42,673 um2). The whole sign-off ran on the slice and then on the
top, each on its final layout, with the figures recorded in
``runs/signoff.csv``. The project's own checks then ran on the same
layouts.

Slice
-----

The first whole run (layout of commit d3fe1c2) failed only ``record``,
because the figures moved with the outline; the second, with ``--record``,
passed.

::

   SIGNOFF PASS pcrf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.030554 hold_slack_ns=0.009593 die_area_um2=3135.3 cell_area_um2=1464.2 power_mw=32.505
   PASS  ir           2 of 2 items passed   (0.59%)

Top
---

The first whole run of the top (commit d3fe1c2) failed four checks, which
the run record outline-attempts explains: the drop (4.99% on VDD, 4.22% on
VSS), setup (-17.8 ps on a writeback path into ``u_slice7``), the slew limit
on 18 pins, and ``goals``, whose only fault was the pending row of the
outline goal, which then passed. The bands got a second strap pair and the
routed top a repair on extracted parasitics (commits ed11658 and e3c4a54),
and the layout of commit ed11658 passed:

::

   SIGNOFF PASS pcrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.01553 hold_slack_ns=0.011505 die_area_um2=42673 core_area_um2=42515
   ir_drop_pct=1.69 clock_skew_ns=0.0301 power_mw=280.89
   PASS  goals        4 of 4 items passed
   PASS  drc          3 of 3 items passed   (the deck ran on 90 of the die's 450 windows)

The whole run took 21.6 minutes. Of the 29 checks, ``mutants`` passed with
one survivor, the lowest-free-collector bit that the README lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (run record signoff-both-levels)
     - This run
   * - Die (um2)
     - 61,033
     - 42,673
   * - Setup, top, slow corner (ps)
     - +35.3
     - +15.5
   * - Hold, top, fast corner (ps)
     - +8.5
     - +11.5
   * - Setup and hold, slice (ps)
     - +21.2, +10.2
     - +30.6, +9.6
   * - Static drop, top and slice
     - 1.01%, 0.63%
     - 1.69%, 0.59%
   * - Top cells, routed (um2)
     - 3,618
     - 3,727

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both netlists with the sign-off parasitics
     - func SS +15.9 ps setup, +11.8 ps hold; func FF +9.6 ps hold; shift SS
       +44.8 ps and shift FF +18.9 ps hold
   * - Scan shift through every chain
     - SCAN PASS: 21 chains at the top, 2 in the slice
   * - Four-state check of the control outputs
     - XCHECK PASS
   * - Equivalence of each level's routed netlist
     - slice and top EQUIVALENT
   * - Write-pin hold of the slice, fast corner
     - +30.4 ps after the tree, +38.3 ps routed; 236 of 544 write pins
       behind a hold buffer
   * - Floorplan and scan targets, placed DEFs
     - 32 items pass; utilisation 54.6% (top cells 3,342.3 um2, eight slices
       of 1,361.0 um2, macros 8,988.7 um2, core 42,515.3 um2)

.. image:: pcrf_top_outline_final.png
   :width: 300
   :alt: Routed top at 146.07 by 292.14 um

The routed slice is pictured in ``pcrf_slice_outline_final.png`` and the
top's final congestion in ``pcrf_top_outline_final_congestion.png``. The
late change's ECO on this top is the subject of its own record.
