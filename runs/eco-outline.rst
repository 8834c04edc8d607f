Late change on the top at the specification's outline
======================================================

The ECO of the late change (age priority, interface specification, section
Age priority) was applied to the top signed off in the run record
signoff-outline (layout of commit ed11658), with the script of commit
d4d9af5. The delta is the same 235 cells and 27 flops as in the run record
eco-age-priority; the database and the room are new.

Changes to the script
---------------------

Three faults showed on the new top, each fixed in the script:

* The repair of new cells could not close the paths that the change
  lengthens, because they run through start cells that it may not touch:
  -35.8 ps at the first try, on the ``OLDER`` relation flops. Start cells on
  paths short of 15 ps now move to a faster threshold of the same footprint,
  in place, after the route; a swap that leaves hold within 10 ps is taken
  back.
* A second round of repair and route in the denser west band ended with 6
  shorts, which extraction refused. That round is dropped.
* The new flops' scan enables, hung on the enable nets of the nearest start
  flops, broke the slew limit on 38 pins (0.409 ns against 0.32 ns). They now
  have a buffer of their own.

Run
---

::

   room 4.500 137.070 13.000 155.070 um, blockage removed
   delta: 235 cells, 27 flops, 59 D pins rewired
   placement: 59 cells beside the flops that they drive, 176 in the room
   slack, routed:                     slow: setup wns -43.3
   slack, routed, after threshold swaps, 160 start cells
   start cells moved 0, removed 0, resized to a faster threshold 160
   cells added 395, of which 235 came with the delta
   scan chain 17: 988 flops

The ECO took 3.3 minutes. Its whole sign-off, with the same limits as the
top, the frozen table and the age-bound goal:

::

   SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup_slack_ns=0.026633 hold_slack_ns=0.010573 die_area_um2=42673 ir_drop_pct=1.69
   cells_added=395 cells_moved=0 cells_removed=0 cells_resized=160 nets_rerouted=2762
   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed   (bench_age_bound_margin_cycles=0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before the ECO (signoff-outline)
     - After the ECO
   * - Setup, slow corner (ps)
     - +15.5
     - +26.6
   * - Hold, fast corner (ps)
     - +11.5
     - +10.6
   * - Cells added, moved, removed, resized
     -
     - 395, 0, 0, 160
   * - Static drop
     - 1.69%
     - 1.69%
   * - Power (typical-only macro view, estimate)
     - 280.9 mW
     - 281.1 mW

Setup is better after the ECO than before it because the threshold swaps
also sped up existing paths that were near the limit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ECO netlist and slice netlists with sign-off parasitics
     - func SS +27.9 ps setup, func FF +10.2 ps hold; shift SS +38.6 ps and
       shift FF +18.6 ps hold
   * - Scan shift
     - SCAN PASS: 21 chains, chain 17 at 988 flops
   * - Four-state check on the patched RTL
     - XCHECK PASS
   * - Equivalence of the ECO netlist
     - EQUIVALENT to the patched RTL; NOT-EQUIVALENT to the frozen RTL, as
       it must be

Directed starvation test
------------------------

The bench's ``age`` run puts a diverged request behind converged requests
of older collectors that keep winning its bank, for every ``AGE_LIMIT`` from
0 to 7 and one to four older requests. Latency is from acceptance to the
bundle's offer, in edges; ``plain`` is the model's latency in the plain age
order, which is the frozen design's; ``bound`` is 6 + L + k, with k the
urgent requests ahead of it in its bank. An excerpt of the run on the
patched RTL in this sign-off:

::

   AGE limit older latency plain  k bound queued
   AGE     0     4      14    14  -     -      0
   AGE     2     4       9    14  1     9      0
   AGE     4     4      10    14  0    10      0
   AGE     7     3      12    12  -    13      0
   AGE     7     4      13    14  0    13      0
   FIGURE age_bound_margin_cycles 0

With the age priority off (limit 0) the latency equals the plain order's and
grows by two edges with each older request (8, 10, 12, 14), so it has no
bound in the limit; from limit 2 up every latency is within 6 + L + k, with a
least margin of 0. The run was not repeated on the frozen RTL, which has no
``AGE_LIMIT`` register; the ``plain`` column is the model's prediction for
it.

.. image:: pcrf_top_eco_outline_final.png
   :width: 300
   :alt: Routed top after the ECO at 146.07 by 292.14 um

The room and the west band are pictured in ``pcrf_top_eco_outline_room.png``.
