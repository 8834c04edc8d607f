Late change on the release top
==============================

The ECO of the late change (interface specification, section Age priority)
was applied to the top of the clean ``make signoff`` of commit 4863164 (run
record release-1.0), whose layout differs from the one in the run record
eco-outline by the east band's rail feed (run record top-rail-feed). The
delta is the same 235 cells and 27 flops, and its cells go to the room kept
beside the arbiter. The script is unchanged since the run record
eco-outline. The clean ``make signoff`` of commit f3a4b36 built
the same ECO database, DEF for DEF, with the same figures (run record
release-1.0).

Run
---

::

   room 4.500 137.070 13.000 155.070 um, blockage removed
   delta: 235 cells, 27 flops, 59 D pins rewired
   placement: 59 cells beside the flops that they drive, 176 in the room
   slack, routed                       slow: setup wns -4.9 tns -14.9
   threshold round 0: 98 start cells on paths short of 15 ps, 41 swapped, 5 taken back for hold, SLVT 17.1%
   threshold round 1: 75 start cells on paths short of 15 ps, 29 swapped, 0 taken back for hold, SLVT 17.2%
   threshold round 2: 32 start cells on paths short of 15 ps, 10 swapped, 0 taken back for hold, SLVT 17.2%
   slack, routed, after threshold swaps, 73 start cells
                                       slow: setup wns 15.7 tns 0.0, hold wns 37.0
                                       fast: hold wns 17.0
   scan chain 17: 988 flops
   start cells moved 0, removed 0, resized to a faster threshold 73
   cells added 437, of which 235 came with the delta

The ECO took under three minutes on 8 threads. Its whole sign-off, with the
same limits as the top (the outline goal included), the frozen table and
the age-bound goal:

::

   SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup_slack_ns=0.022376 hold_slack_ns=0.01129 die_area_um2=42673 power_mw=280.59
   cells_added=437 cells_moved=0 cells_removed=0 cells_resized=73 nets_rerouted=2356
   PASS  frozen       5 of 5 items passed   (ports, pins, pin order, outline, placement: 0 changes)
   PASS  goals        5 of 5 items passed   (bench_age_bound_margin_cycles=0, die_area_um2=42673)
   PASS  ir           2 of 2 items passed   (1.27% VDD, 1.28% VSS)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before the ECO
     - After the ECO
   * - Setup, slow corner (ps), sign-off
     - +31.6
     - +22.4
   * - Setup, slow corner (ps), flat timing
     - +31.0
     - +30.5
   * - Hold, fast corner (ps), sign-off
     - +11.1
     - +11.3
   * - Hold, fast corner (ps), flat timing
     - +9.6
     - +9.6
   * - Cells added, moved, removed, resized
     -
     - 437, 0, 0, 73
   * - Scan chain 17 (flops)
     - 961
     - 988
   * - Static drop
     - 1.24%
     - 1.28%
   * - Power (typical-only macro view, estimate)
     - 280.4 mW
     - 280.6 mW

The ECO's worst setup path in sign-off runs from the input ``res_warp[0]``
to ``u_writeback.offset_q[1]``, 9 ps under the top's worst. Flat timing of
the same netlists reports its worst path at +30.5 ps; the sign-off figure is
the one that counts.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ECO netlist and slice netlists with sign-off parasitics
     - func SS +30.5 ps setup, +18.1 ps hold; func FF +9.6 ps hold; shift SS
       +39.0 ps and shift FF +16.4 ps hold
   * - Scan shift
     - SCAN PASS: 21 chains, chain 17 at 988 flops
   * - Four-state check on the patched RTL
     - XCHECK PASS
   * - Equivalence of the ECO netlist
     - equal to the patched RTL (``make equiv-eco``); not equal to the
       frozen RTL (``make equiv-eco-frozen``), as it must be

Directed starvation test
------------------------

The bench's ``age`` run puts a diverged request behind converged requests
of older collectors that keep winning its bank, for every ``AGE_LIMIT`` from
0 to 7 and one to four older requests. Latency is from acceptance to the
bundle's offer, in edges. ``plain`` is the model's latency in the plain age
order, and ``bound`` is 6 + L + k, with k the urgent requests ahead of it in
its bank. From the sign-off's simulation of the routed ECO netlist:

::

   AGE limit older latency plain  k bound queued
   AGE     0     4      14    14  -     -      0
   AGE     2     3       8    12  0     8      0
   AGE     2     4       9    14  1     9      0
   AGE     4     4      10    14  0    10      0
   AGE     7     3      12    12  -    13      0
   AGE     7     4      13    14  0    13      0
   FIGURE age_bound_margin_cycles 0

With the age priority off (limit 0) the latency equals the plain order's
and grows by two edges with each older request, so it has no bound in the
limit. From limit 2 up every latency is within 6 + L + k, and the least
margin is 0 cycles, at limit 2 with two and three older requests, among
others.

The same case was run on the frozen RTL, which has no ``AGE_LIMIT``, with the
patched bench and model (``make bench-age-frozen``), behind 1 to 6 older
requests. Its latency equalled the plain order's prediction each time and
grew by two cycles a request, past the bound that the patched design keeps
at the largest limit:

.. list-table::
   :header-rows: 1

   * - Older requests
     - Frozen RTL latency
     - Bound at L = 2
     - Bound at L = 7
   * - 1
     - 8
     - 8
     - 13
   * - 2
     - 10
     - 8
     - 13
   * - 3
     - 12
     - 8
     - 13
   * - 4
     - 14
     - 9
     - 13
   * - 5
     - 16
     - 10
     - 13
   * - 6
     - 18
     - 11
     - 13

Run on the patched RTL, where the bound holds, the same test fails as it
must (``make bench-eco-age_frozen``: BENCH FAIL, 9 bounds missed, the first
at 6 older requests, offered after 10 edges within the bound of 13). More
than 6 older requests were not run, because at 7 a collector is not free at
every acceptance and the model's timing is no longer exact.

.. image:: pcrf_top_eco_release_final.png
   :width: 300
   :alt: Routed top after the ECO at 146.07 by 292.14 um

The room and the west band are pictured in ``pcrf_top_eco_release_room.png``.
