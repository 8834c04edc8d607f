Rail feed beside the slices
==========================

The top that a clean checkout of ff21797 builds passed every check of its
whole sign-off run but the static drop, 2.0001% on VSS against the top's 2%
(run record make-signoff-outline). The build of 9a8ad11 gives the same
layout and the same figure in a run of the drop check alone.

Cause
-----

The worst point lies on a cell rail of the east band, at the slice column's
east edge. Each band's rails end at the column and are fed only by the
band's inner strap pair, 14 um away in the east band and 11 um in the west.
The VSS rail at 95.85 um read 3.2 mV below the inner pair and rose to
14.0 mV at its end, where a cluster of repair buffers on the slices'
``out_data`` pins (``rebuffer13171``, ``rebuffer6724`` and others, BUFx3 and
BUFx4) draws its current. Other rows of the band ended at 8 to 9 mV. The
drop is therefore set by where repair puts those buffers, and an earlier
placement of the same grid had read 1.69%.

::

   fail drop/VSS: 2.0001 % (at most 2), 14 mV at rebuffer13171 (115.236, 95.85)
   drop/VDD 1.59 % (at most 2), 11.1 mV at rebuffer7446 (115.911, 95.04)

Trials
------

Each trial rebuilt the top from its floorplan at 8 threads and was judged by
the sign-off command's drop and slack checks alone. Setup is at the slow
corner and hold at the fast corner, in ps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD
     - Drop VSS
     - Setup
     - Hold
     - Outcome
   * - Two pairs a band, the inner ones halfway (9a8ad11)
     - 1.59%
     - 2.0001%, east band
     - +28.0
     - +5.7
     - fails the drop
   * - East inner pair with its ground strap nearer the slices
     - 2.48%, east band at 135.5 um
     - 1.94%
     - +20.4
     - +10.5
     - the worst point moved to another cluster
   * - East inner pair 40% of the way from the slices
     - not run
     - not run
     - -3.6 (flow's report after the routed repair)
     - +16.8
     - misses setup
   * - Narrow pair (0.16 um straps) 2.5 um east of the column
     - 1.93%, west band
     - 1.72%
     - +37.6
     - +9.2
     - passes
   * - Narrow pair 1.0 um east of the column
     - 1.24%, west band
     - 1.21%
     - +31.6
     - +11.1
     - passes, taken
   * - Narrow pairs 1.0 um from both sides of the column
     - 0.78%
     - 0.71%
     - +16.4
     - +12.7
     - the late change's ECO then left 2,274 router violations

The inner pair cannot move nearer the slices: the east band's wires are
densest there, and the trial at 40% missed setup, as a third of the way had
by 20 to 26 ps (commit 50ae069). Narrow straps take fewer tracks and smaller
via stacks, and at 1 um from the column they feed the rail ends before the
buffer clusters. The same pair on the west side halved the drop again, but
the ECO's incremental route then found more nets than tracks between the
room for the late change and the arbiter's region (3 to 18 um, 151 to
158 um), so the west band keeps its grid.

Result
------

Commit e28383e adds the narrow pair east of the column and removes the
drop's pending row. Its ECO on the trial layout kept every cell (the frozen
check passed) with +22.4 ps setup and +11.3 ps hold, and dropped 1.28%. A
clean checkout of commit 4863164 built the same layout, DEF for DEF, and its
whole sign-off passed with the figures above (run record release-1.0)::

   drop/VDD 1.238 % (at most 2), 8.67 mV at clkbuf_leaf_23_clk (21.6, 109.62)
   drop/VSS 1.2111 % (at most 2), 8.48 mV at clkbuf_2_0__f_clk (22.248, 104.49)

.. image:: pcrf_top_release_final.png
   :width: 300
   :alt: Routed top with the rail feed, at 146.07 by 292.14 um

Open
----

The west band's rails are still fed from one side over 11 um. Across these
layouts their worst point read 1.24% to 1.93%, depending on where the clock
tree and repair place their buffers beside the column, so a later change
to the west band can bring it near the top's 2% again.
